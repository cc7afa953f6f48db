#!/usr/bin/env python3
"""Vectors for the lane, reduction and rotation-parameter testbenches."""

import argparse
import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402
import rotation_ranges  # noqa: E402

OP_ROT, OP_MAC_FIRST, OP_MAC = 0, 1, 2
RED_NONE, RED_ALL, RED_HALVES = 0, 1, 2
ROP_GIVENS, ROP_HOUSE_A, ROP_HOUSE_B, ROP_HU, ROP_MAG = 0, 1, 2, 3, 4
LANES = 4

# packed layouts, most significant field first
LANE_STIM = [("en", 1), ("op", 2), ("mac_conj", 1), ("mac_coef", 1), ("s_mode", 2),
             ("x_im", 16), ("x_re", 16), ("y_im", 16), ("y_re", 16), ("c", 18),
             ("s_im", 18), ("s_re", 18)]
LANE_OUT = [("result_im", 16), ("result_re", 16), ("acc_im", 48), ("acc_re", 48)]
REDUCE_STIM = [("mode", 2)] + [(f"acc{lane}_{part}", 48)
                               for lane in range(LANES) for part in ("im", "re")]
REDUCE_OUT = [(f"{name}_{part}", 48) for name in ("all", "h0", "h1") for part in ("im", "re")]
ROT_REQ = [("valid", 1), ("op", 3), ("dest", 2), ("index", 4), ("job", 2),
           ("x_im", 48), ("x_re", 48), ("y_im", 48), ("y_re", 48), ("e_im", 16), ("e_re", 16),
           ("hu_re", 17), ("hu_im", 17), ("yd", 18), ("qd", 6)]
ROT_RESP = [("valid", 1), ("op", 3), ("dest", 2), ("index", 4), ("job", 2),
            ("c", 18), ("s_im", 18), ("s_re", 18), ("r_im", 16), ("r_re", 16),
            ("v0_re", 17), ("v0_im", 17), ("d2", 48), ("yd", 18), ("qd", 6)]

SIGNED_FIELDS = {"x_im", "x_re", "y_im", "y_re", "e_im", "e_re", "hu_re", "hu_im", "c",
                 "s_im", "s_re", "r_im", "r_re", "v0_re", "v0_im", "d2", "result_im",
                 "result_re", "acc_im", "acc_re"}

RESP_FIELDS = {
    ROP_GIVENS: ["c", "s_im", "s_re", "r_im", "r_re"],
    ROP_HOUSE_A: ["r_im", "r_re", "v0_re", "v0_im", "d2"],
    ROP_HOUSE_B: ["yd", "qd"],
    ROP_HU: ["s_im", "s_re"],
    ROP_MAG: ["r_im", "r_re"],
}


def pack(layout, values):
    word = 0
    for name, width in layout:
        value = values.get(name, 0)
        low, high = -(1 << (width - 1)), (1 << width) - 1
        if name in SIGNED_FIELDS:
            high = (1 << (width - 1)) - 1
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def width(layout):
    return sum(field[1] for field in layout)


def field_offset(layout, name):
    names = [field[0] for field in layout]
    return width(layout[names.index(name) + 1:])


def write_hex(path, layout, words):
    digits = (width(layout) + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# Lanes

def random_element(generator, kind):
    if kind == "extreme":
        return tuple(generator.choice([-32768, 32767, -1, 0, 1]) for _ in range(2))
    if kind == "small":
        return tuple(generator.randrange(-64, 65) for _ in range(2))
    return tuple(generator.randrange(-32768, 32768) for _ in range(2))


def random_coef(generator, kind):
    if kind == "extreme":
        return tuple(generator.choice([-131072, 131071, 65536, -65536, 0, 1]) for _ in range(2))
    if kind == "small":
        return tuple(generator.randrange(-300, 301) for _ in range(2))
    return tuple(generator.randrange(-131072, 131072) for _ in range(2))


def lane_vectors(generator, count):
    stimuli, outputs = [], []
    result, acc = (0, 0), (0, 0)
    mac_started = False
    for index in range(count):
        kind = generator.choice(["random", "random", "extreme", "small"])
        x = random_element(generator, kind)
        y = random_element(generator, kind)
        c = random_coef(generator, kind)[0]
        s = random_coef(generator, kind)
        if index % 97 == 5:
            c, s = 65536, (0, 0)
        en = generator.random() < 0.9
        op = generator.choice([OP_ROT, OP_ROT, OP_MAC_FIRST, OP_MAC, OP_MAC, OP_MAC])
        if op == OP_MAC and not mac_started:
            op = OP_MAC_FIRST
        mac_conj = generator.randrange(2)
        mac_coef = generator.randrange(2)
        s_mode = generator.randrange(4)

        if en:
            if op == OP_ROT:
                result = arith.lane_rot(c, s, s_mode, x, y)
            else:
                m = s if mac_coef else x
                acc = arith.mac(acc, m, y, mac_conj, mac_coef, op == OP_MAC_FIRST)
                mac_started = True

        stimuli.append(pack(LANE_STIM, {
            "en": int(en), "op": op, "mac_conj": mac_conj, "mac_coef": mac_coef,
            "s_mode": s_mode, "x_re": x[0], "x_im": x[1], "y_re": y[0], "y_im": y[1],
            "c": c, "s_re": s[0], "s_im": s[1]}))
        outputs.append(pack(LANE_OUT, {
            "result_re": result[0], "result_im": result[1],
            "acc_re": arith.wrap(acc[0], 48), "acc_im": arith.wrap(acc[1], 48)}))
    return stimuli, outputs


# saturations by the kind of vector that reached them; none while tracing
SATURATIONS = {}
CONTEXT = ["lane"]


def count_saturation(function, low, high, name):
    def counted(value):
        if CONTEXT[0] is not None and (value < low or value > high):
            key = (CONTEXT[0], name, "low" if value < low else "high")
            SATURATIONS[key] = SATURATIONS.get(key, 0) + 1
        return function(value)
    return counted


arith.sat_e = count_saturation(arith.sat_e, arith.E_MIN, arith.E_MAX, "E")
arith.sat_k = count_saturation(arith.sat_k, arith.K_MIN, arith.K_MAX, "K")


# Reduction tree

def reduce_vectors(generator, count):
    stimuli, outputs = [], []
    state = {"all": (0, 0), "h0": (0, 0), "h1": (0, 0)}
    for _ in range(count):
        accs = []
        for _ in range(LANES):
            bits = generator.choice([10, 30, 45, 47])
            accs.append(tuple(generator.randrange(-(1 << bits), 1 << bits) for _ in range(2)))
        mode = generator.choice([RED_NONE, RED_ALL, RED_HALVES])
        half = LANES // 2
        if mode == RED_ALL:
            state["all"] = tuple(arith.wrap(sum(a[p] for a in accs), 48) for p in range(2))
        elif mode == RED_HALVES:
            state["h0"] = tuple(arith.wrap(sum(a[p] for a in accs[:half]), 48) for p in range(2))
            state["h1"] = tuple(arith.wrap(sum(a[p] for a in accs[half:]), 48) for p in range(2))
        values = {"mode": mode}
        for lane, a in enumerate(accs):
            values[f"acc{lane}_re"], values[f"acc{lane}_im"] = a
        stimuli.append(pack(REDUCE_STIM, values))
        out = {}
        for name, value in state.items():
            out[f"{name}_re"], out[f"{name}_im"] = value
        outputs.append(pack(REDUCE_OUT, out))
    return stimuli, outputs


# Rotation-parameter unit

def random_wide(generator):
    bits = generator.randrange(0, 48)
    if bits == 0:
        return 0
    value = generator.randrange(1 << (bits - 1), 1 << bits)
    return -value if generator.randrange(2) else value


def givens_inputs(generator):
    """Random and corner operands for GIVENS, as the jobs issue them and beyond."""
    corners = [
        ((0, 0), (0, 0)),
        ((0, 0), (1, 0)),
        ((0, 0), (0, -1)),
        ((5, -3), (0, 0)),
        ((-(1 << 47), 0), (0, 0)),
        ((-(1 << 47), -(1 << 47)), (-(1 << 47), -(1 << 47))),
        (((1 << 47) - 1, (1 << 47) - 1), ((1 << 47) - 1, -(1 << 47))),
        ((-(1 << 20), 0), (1 << 20, 0)),
        ((-(1 << 15), 0), (0, (1 << 15) - 1)),
        ((1, 0), ((1 << 40), 0)),
        ((-1, -1), (-1, -1)),
        ((0, 1), (0, 0)),
        # r of a negative phase that its rounding constant's bit 17 decides
        ((-264161, 0), (1 << 17, 0)),
        ((-33555457, 0), (1 << 24, 0)),
    ]
    for corner in corners:
        yield corner
    for power in range(48):
        yield ((-(1 << power), 0), (0, (1 << power) - 1))
        yield ((0, min(1 << power, (1 << 47) - 1)), (-(1 << power), 0))
    # every part normalizes to -2^16, so n = 2^34, the largest norm
    for power in (17, 30, 47):
        part = -((1 << power) - 1)
        yield ((part, part), (part, part))
    while True:
        style = generator.randrange(6)
        if style == 0:
            x = arith.e_to_w(random_element(generator, "random"))
            y = arith.e_to_w(random_element(generator, "random"))
        elif style == 1:
            c2 = generator.randrange(-131072, 131072)
            s2 = random_coef(generator, "random")
            x = arith.k_to_w((65536 + c2, 0))
            y = arith.k_to_w(arith.conj(s2))
        elif style == 2:
            x = (random_wide(generator), 0)
            y = (random_wide(generator), random_wide(generator))
        elif style == 3:
            x = (0, 0)
            y = (random_wide(generator), random_wide(generator))
        else:
            x = (random_wide(generator), random_wide(generator))
            y = (random_wide(generator), random_wide(generator))
        yield x, y


def house_a_inputs(generator):
    yield 0, (0, 0)
    yield 0, (5, -7)
    yield 4, (1, 0)
    yield 4, (0, 0)
    yield (1 << 32) - 1, (0, 0)
    yield (1 << 32) - 1, (-32768, 0)
    # a phase of 65537 takes t to 32769, and R_kk saturates low
    yield (1 << 32) - 1, (115, 0)
    yield (1 << 32) - 1, (0, 115)
    while True:
        x0 = random_element(generator, generator.choice(["random", "small", "extreme"]))
        if generator.random() < 0.15:
            x0 = (0, 0)
        below = generator.randrange(0, 1 << generator.randrange(1, 33))
        sigma = 4 * arith.cnorm(x0) + below
        if sigma >= 1 << 32:
            continue
        yield sigma, x0


def house_b_inputs(generator):
    yield 0
    for power in range(47):
        yield 1 << power
        yield (1 << (power + 1)) - 1
    for index in range(64):
        # middle of every seed interval
        mn = (1 << 30) + (index << 25) if index < 32 else (1 << 31) + ((index - 32) << 26)
        yield mn + (1 << 24)
    while True:
        yield generator.randrange(1, 1 << generator.randrange(1, 48))


def hu_inputs(generator):
    yield (0, 0), 0, 1
    yield (65535, -65536), (1 << 18) - 1, 1
    yield (-65536, -65536), (1 << 18) - 1, 24
    # |e*yd| just under 2^34 about the shift where u becomes zero
    for qd in (35, 36, 37, 63):
        yield (65535, -65536), (1 << 18) - 1, qd
    while True:
        e = tuple(generator.randrange(-65536, 65536) for _ in range(2))
        yd = generator.choice([0, generator.randrange(65536, 131072), generator.randrange(0, 1 << 18)])
        qd = generator.randrange(1, 25) if generator.random() < 0.9 else generator.randrange(25, 64)
        yield e, yd, qd


def mag_inputs(generator):
    yield (0, 0)
    yield (-32768, -32768)
    yield (32767, 32767)
    yield (-32768, 0)
    yield (1, 0)
    while True:
        yield random_element(generator, generator.choice(["random", "small", "extreme"]))


OP_NAMES = ["GIVENS", "HOUSE_A", "HOUSE_B", "HU", "MAG"]


def pair_order(kinds):
    """Operations in an order that has every ordered pair once in succession.

    This is a de Bruijn sequence of order 2, opened out.
    """
    word = [0] * 3
    order = []

    def extend(position, period):
        if position > 2:
            if 2 % period == 0:
                order.extend(word[1:period + 1])
            return
        word[position] = word[position - period]
        extend(position + 1, period)
        for kind in range(word[position - period] + 1, kinds):
            word[position] = kind
            extend(position + 1, position)

    extend(1, 1)
    return order + order[:1]


def rotation_request(generator, sources, op, ranges, coverage):
    """A request of kind op, its response by the model and the checked fields."""
    tag = {"dest": generator.randrange(4), "index": generator.randrange(16),
           "job": generator.randrange(4)}
    request = {"valid": 1, "op": op, **tag}
    response = {"valid": 1, "op": op, **tag}
    CONTEXT[0] = OP_NAMES[op]

    if op == ROP_GIVENS:
        x, y = next(sources[op])
        c, s, r = arith.givens(x, y)
        request.update(x_re=x[0], x_im=x[1], y_re=y[0], y_im=y[1])
        response.update(c=c, s_re=s[0], s_im=s[1], r_re=r[0], r_im=r[1])
        model = {"c": c, "s": s, "r": r}
        operands = {"x": x, "y": y}
        coverage["GIVENS bit length"].add(max(abs(part) for part in x + y).bit_length())
        if x == (0, 0):
            coverage["zero"].add("GIVENS x = 0 and y = 0" if y == (0, 0) else "GIVENS x = 0")
        elif y == (0, 0):
            coverage["zero"].add("GIVENS y = 0")
    elif op == ROP_HOUSE_A:
        sigma, x0 = next(sources[op])
        r_kk, v0, d2 = arith.house_a(sigma, x0)
        assert all(-(1 << 16) <= part < (1 << 16) for part in v0)
        request.update(x_re=sigma, e_re=x0[0], e_im=x0[1])
        response.update(r_re=r_kk[0], r_im=r_kk[1], v0_re=v0[0], v0_im=v0[1], d2=d2)
        model = {"r": r_kk, "v0": v0, "d2": d2}
        operands = {"sigma": sigma, "e": x0}
        if sigma == 0:
            coverage["zero"].add("HOUSE_A sigma = 0")
        elif x0 == (0, 0):
            coverage["zero"].add("HOUSE_A x0 = 0")
    elif op == ROP_HOUSE_B:
        d2 = next(sources[op])
        yd, qd = arith.house_b(d2)
        request.update(x_re=d2)
        response.update(yd=yd, qd=qd)
        model = {"yd": yd, "qd": qd}
        operands = {"d2": d2}
        if d2 == 0:
            coverage["zero"].add("HOUSE_B D2 = 0")
    elif op == ROP_HU:
        e, yd, qd = next(sources[op])
        u = arith.hu(e, yd, qd)
        request.update(hu_re=e[0], hu_im=e[1], yd=yd, qd=qd)
        response.update(s_re=u[0], s_im=u[1])
        model = {"s": u}
        operands = {"hu_e": e, "yd": yd, "qd": qd}
    else:
        e = next(sources[op])
        request.update(e_re=e[0], e_im=e[1])
        response.update(r_re=arith.mag(e), r_im=0)
        model = {"r": (arith.mag(e), 0)}
        operands = {"e": e}
        if e == (0, 0):
            coverage["zero"].add("MAG e = 0")

    # the pipeline's own arithmetic, traced bit for bit, gives the same results
    CONTEXT[0] = None
    traced = rotation_ranges.trace(ranges, op, **operands)
    if traced != model:
        raise SystemExit(f"{OP_NAMES[op]} {operands}: traced {traced}, model {model}")

    # unused request fields carry noise, which the unit must ignore
    for name, bits in (("y_re", 48), ("y_im", 48), ("x_im", 48), ("e_re", 16), ("e_im", 16),
                       ("hu_re", 17), ("hu_im", 17), ("yd", 18), ("qd", 6)):
        if name not in request:
            request[name] = generator.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
    if op != ROP_GIVENS and op != ROP_HOUSE_A and op != ROP_HOUSE_B:
        request["x_re"] = random_wide(generator)

    mask_fields = {"valid": 1, "op": 7, "dest": 3, "index": 15, "job": 3}
    for name in RESP_FIELDS[op]:
        mask_fields[name] = -1
    return pack(ROT_REQ, request), pack(ROT_RESP, response), pack(ROT_RESP, mask_fields)


def rotation_gap(generator):
    """Cycles from one request to the next: mostly two, the least allowed."""
    draw = generator.random()
    if draw < 0.75:
        return 2
    if draw < 0.9:
        return 3
    return generator.randrange(4, 13)


def rotation_vectors(generator, count, ranges, successive=False):
    """A request stream of count operations, at least two cycles apart.

    The cycles between requests carry invalid requests with noise. With
    successive, one request follows the one before in the next cycle.
    """
    sources = {
        ROP_GIVENS: givens_inputs(generator),
        ROP_HOUSE_A: house_a_inputs(generator),
        ROP_HOUSE_B: house_b_inputs(generator),
        ROP_HU: hu_inputs(generator),
        ROP_MAG: mag_inputs(generator),
    }
    coverage = {"GIVENS bit length": set(), "zero": set(), "pair": set()}
    order = pair_order(len(OP_NAMES))
    requests, expected, masks = [], [], []
    previous = None
    for index in range(count):
        if index < len(order):
            op = order[index]
            gap = 2
        else:
            op = generator.choice([ROP_GIVENS, ROP_GIVENS, ROP_GIVENS, ROP_HOUSE_A, ROP_HOUSE_B,
                                   ROP_HU, ROP_MAG])
            gap = rotation_gap(generator)
        if successive and index == count // 2:
            gap = 1
        if previous is not None and gap == 2:
            coverage["pair"].add((previous, op))
        previous = op

        word, response, mask = rotation_request(generator, sources, op, ranges, coverage)
        requests.append(word)
        expected.append(response)
        masks.append(mask)
        for _ in range(gap - 1):
            junk = {"valid": 0, "op": generator.randrange(8), "x_re": random_wide(generator),
                    "y_im": random_wide(generator), "e_re": generator.randrange(-32768, 32768),
                    "qd": generator.randrange(64)}
            requests.append(pack(ROT_REQ, junk))
            expected.append(0)
            masks.append(pack(ROT_RESP, {"valid": 1}))
    CONTEXT[0] = "lane"

    # what the stream must reach
    missing = []
    pairs = {(first, second) for first in range(5) for second in range(5)}
    missing += [f"{OP_NAMES[a]} then {OP_NAMES[b]} two cycles later"
                for a, b in sorted(pairs - coverage["pair"])]
    missing += [f"GIVENS inputs of bit length {bits}"
                for bits in range(1, 49) if bits not in coverage["GIVENS bit length"]]
    zeros = {"GIVENS x = 0", "GIVENS y = 0", "GIVENS x = 0 and y = 0", "HOUSE_A sigma = 0",
             "HOUSE_A x0 = 0", "HOUSE_B D2 = 0", "MAG e = 0"}
    missing += sorted(zeros - coverage["zero"])
    for key in (("GIVENS", "E", "low"), ("GIVENS", "E", "high"), ("HOUSE_A", "E", "low"),
                ("HOUSE_A", "E", "high"), ("MAG", "E", "high"), ("HU", "K", "low"),
                ("HU", "K", "high")):
        if key not in SATURATIONS:
            missing.append("saturation " + " ".join(key))
    if ranges.largest.get("norm_sum") != 1 << 34:
        missing.append("the largest norm, 2^34")
    if missing:
        raise SystemExit("the rotation vectors miss: " + "; ".join(missing))
    return requests, expected, masks


# Seed tables typed into the RTL

def check_rtl_tables():
    with open(os.path.join(ROOT, "rtl", "rsqrt_pipe.sv")) as handle:
        text = handle.read()
    tables = {}
    for name in ("SEED", "SEED_SQUARE"):
        match = re.search(name + r"\s*\[64\]\s*=\s*'\{([^}]*)\}", text)
        if not match:
            raise SystemExit(f"table {name} not found in rsqrt_pipe.sv")
        tables[name] = [int(value) for value in match.group(1).replace("\n", " ").split(",")]
    squares = [(seed * seed) >> 16 for seed in arith.SEED_TABLE]
    errors = 0
    for name, reference in (("SEED", arith.SEED_TABLE), ("SEED_SQUARE", squares)):
        for index, (typed, value) in enumerate(zip(tables[name], reference)):
            if typed != value:
                print(f"{name}[{index}] is {typed} in the RTL, {value} by the formula")
                errors += 1
        if len(tables[name]) != 64:
            print(f"{name} has {len(tables[name])} entries")
            errors += 1
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--break-one", action="store_true",
                        help="flip one expected bit, to see the testbenches fail")
    parser.add_argument("--successive", action="store_true",
                        help="issue two rotation requests in successive cycles once")
    parser.add_argument("--narrow", metavar="SIGNAL",
                        help="take one bit off a register of the rotation unit, "
                             "to see the range check fail")
    args = parser.parse_args()

    if check_rtl_tables():
        raise SystemExit("seed tables in the RTL do not match the formula")
    generator = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    lane_stim, lane_out = lane_vectors(generator, args.count)
    lane_saturations = {key[1:]: value for key, value in SATURATIONS.items()}
    SATURATIONS.clear()
    reduce_stim, reduce_out = reduce_vectors(generator, args.count // 4)
    ranges = rotation_ranges.Ranges()
    rot_req, rot_expect, rot_mask = rotation_vectors(generator, args.count, ranges, args.successive)
    print("lane saturations:",
          ", ".join(f"{k[0]} {k[1]} {v}" for k, v in sorted(lane_saturations.items())))
    print("rotation saturations:",
          ", ".join(f"{k[0]} {k[1]} {k[2]} {v}" for k, v in sorted(SATURATIONS.items())))
    if not {("E", "low"), ("E", "high")} <= set(lane_saturations):
        raise SystemExit("the lane vectors reach neither or only one saturation bound")

    with open(os.path.join(ROOT, "rtl", "rotation_param.sv")) as handle:
        rtl_text = handle.read()
    too_narrow = rotation_ranges.check(ranges, rtl_text, args.narrow)
    too_narrow += rotation_ranges.check_rsq_bounds()
    if too_narrow:
        raise SystemExit(f"rotation unit: {too_narrow} ranges exceed their registers")

    if args.break_one:
        lane_out[len(lane_out) // 2] ^= 1 << 20
        # the job bit of a response is checked whatever the operation
        middle = len(rot_expect) // 2
        while not rot_expect[middle] >> (width(ROT_RESP) - 1):
            middle += 1
        rot_expect[middle] ^= 1 << field_offset(ROT_RESP, "job")
        reduce_out[len(reduce_out) // 2] ^= 1

    write_hex(os.path.join(args.out, "lane_stim.hex"), LANE_STIM, lane_stim)
    write_hex(os.path.join(args.out, "lane_expect.hex"), LANE_OUT, lane_out)
    write_hex(os.path.join(args.out, "reduce_stim.hex"), REDUCE_STIM, reduce_stim)
    write_hex(os.path.join(args.out, "reduce_expect.hex"), REDUCE_OUT, reduce_out)
    write_hex(os.path.join(args.out, "rot_req.hex"), ROT_REQ, rot_req)
    write_hex(os.path.join(args.out, "rot_expect.hex"), ROT_RESP, rot_expect)
    write_hex(os.path.join(args.out, "rot_mask.hex"), ROT_RESP, rot_mask)
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        for count in (len(lane_stim), len(reduce_stim), len(rot_req)):
            handle.write(f"{count:08x}\n")
    print(f"{len(lane_stim)} lane, {len(reduce_stim)} reduction and {len(rot_req)} rotation vectors"
          f" ({args.count} requests)")


if __name__ == "__main__":
    main()
