"""Value ranges of the rotation unit's registers, traced from the arithmetic model.

trace() follows one operation through the pipeline of rtl/rotation_param.sv,
bit for bit, and notes every value that a named register or signal holds for a
result the operation defines. check() compares the widest of them with the
widths declared in the RTL.
"""

import math
import re

import arith

GIVENS, HOUSE_A, HOUSE_B, HU, MAG = range(5)

# declared widths of the types that the RTL uses for these signals
TYPE_WIDTHS = {"coef_t": (18, True), "elem_t": (16, True)}


def round_constant(shift, negative):
    if shift == 0:
        return 0
    return (1 << (shift - 1)) - (1 if negative else 0)


def normalize(value, shift):
    return arith.wrap((value << 16) >> shift, 17)


def bits_needed(value, signed):
    if signed:
        return (value if value >= 0 else -value - 1).bit_length() + 1
    if value < 0:
        raise ValueError("negative value in an unsigned register")
    return value.bit_length()


class Ranges:
    def __init__(self):
        self.largest = {}
        self.smallest = {}

    def note(self, name, value):
        self.largest[name] = max(self.largest.get(name, value), value)
        self.smallest[name] = min(self.smallest.get(name, value), value)
        return value


def round_sine(value):
    whole = value >> 16
    up = (value >> 15) & 1 and (value >= 0 or value & 0x7FFF)
    return arith.sat_k(whole + (1 if up else 0))


def trace(ranges, op, x=(0, 0), y=(0, 0), e=(0, 0), sigma=0, d2=0, hu_e=(0, 0), yd=0, qd=1):
    """Follow one operation and return the results it defines."""
    note = ranges.note
    a, b = (0, 0), (0, 0)
    if op == GIVENS:
        a, b = x, y
    elif op == HOUSE_A:
        a, b = e, (sigma, 0)
    elif op == HOUSE_B:
        b = (d2, 0)
    elif op == HU:
        a, b = hu_e, ((yd << 6) | qd, 0)
    else:
        b = e

    # normalize, and the pair chain's two halves
    length = max(abs(part) for part in a + b).bit_length()
    shift = length if op == GIVENS else 16
    first = tuple(normalize(part, shift) for part in a)
    hu_shift = min((qd - 1) & 63, 35)
    if op in (GIVENS, MAG):
        second = tuple(normalize(part, shift) for part in b)
    elif op in (HOUSE_A, HOUSE_B):
        low = b[0] & ((1 << 34) - 1)
        second = (arith.wrap(low, 17), arith.wrap(low >> 17, 17))
    else:
        word = ((yd & 0x3FFFF) << 6) | hu_shift
        second = (arith.wrap(word, 17), arith.wrap(word >> 17, 17))
    if op == GIVENS:
        round_shift = min(48 - length, 35)
    elif op == HOUSE_A:
        round_shift = 17
    else:
        round_shift = 16

    # squares and norms
    nx = first[0] ** 2 + first[1] ** 2
    if op != HU:
        for part in first:
            note("square_re_3", part * part)
        note("norm_x", nx)
    if op in (HOUSE_A, HOUSE_B):
        n = b[0]
    else:
        n = nx + second[0] ** 2 + second[1] ** 2
        if op != HU:
            for part in second:
                note("square_re_3", part * part)
            note("norm_sum", n)

    # reciprocal square roots, half B and half A
    zero_b = nx == 0
    zero_a = n == 0
    y_b, q_b, mn18_b = arith.rsq_full(nx) if not zero_b else (0, 0, 0)
    y_a, q_a, mn18_a = arith.rsq_full(n) if not zero_a else (0, 0, 0)
    if op == HU:
        y_b, q_b = yd, hu_shift
    if not zero_a:
        note("y_a_q", y_a)

    # products of the square roots, and their shifts
    magnitude, phase = 0, (arith.K_ONE, 0)
    if op == HU or not zero_b:
        parts = [note("level_part_12", part * y_b + round_constant(q_b, part < 0))
                 for part in first]
        phase = tuple(arith.sat_k(part >> q_b) for part in parts)
        if op != HU:
            product = note("level_root_12", mn18_b * y_b + round_constant(34 - q_b, False))
            magnitude = note("magnitude_13", product >> (34 - q_b))
    root, v = 0, (arith.K_ONE, 0)
    if not zero_a and op in (GIVENS, HOUSE_A, MAG):
        product = note("level_root_12", mn18_a * y_a + round_constant(34 - q_a, False))
        root = note("root_out", product >> (34 - q_a))
        if op in (GIVENS, MAG):
            parts = [note("level_part_12", part * y_a + round_constant(q_a, part < 0))
                     for part in second]
            # v is not saturated in the RTL
            v = tuple(note("v_13", part >> q_a) for part in parts)
    for part in phase:
        note("phase_13", part)

    results = {}
    if op in (GIVENS, MAG, HOUSE_A) and zero_a:
        if op == GIVENS:
            return {"c": arith.K_ONE, "s": (0, 0), "r": (0, 0)}
        if op == MAG:
            return {"r": (0, 0)}
        return {"r": (0, 0), "v0": (0, 0), "d2": 0}
    if op == HOUSE_B:
        return {"yd": 0, "qd": 1} if zero_a else {"yd": y_a, "qd": q_a}

    # pooled multipliers
    if op in (GIVENS, MAG, HOUSE_A):
        for part in phase:
            note("factor_a", part)
        note("factor_b", root)
        diagonal = [note("product_0", part * root + round_constant(round_shift, part < 0))
                    for part in phase]
        if op == HOUSE_A:
            t = tuple(note("t_re", part >> 17) for part in diagonal)
            x0 = first
            v0 = tuple(note("v0_re_16", x0[i] + t[i]) for i in range(2))
            w = tuple(note("w_re", 2 * x0[i] + t[i]) for i in range(2))
            for i in range(2):
                note("factor_a", t[i])
                note("factor_b", w[i])
            q = [note("product_2", t[i] * w[i]) for i in range(2)]
            note("sigma", sigma)
            d2_sum = note("d2_sum", sigma + 4 * (q[0] + q[1]))
            results.update(r=tuple(arith.sat_e(-part) for part in t), v0=v0, d2=d2_sum)
        else:
            results["r"] = tuple(arith.sat_e(part >> round_shift) for part in diagonal)
    if op == GIVENS:
        note("factor_a", magnitude)
        note("factor_b", y_a)
        c_raw = note("product_2", magnitude * y_a + round_constant(q_a, False))
        results["c"] = arith.sat_k(c_raw >> q_a)
    if op in (GIVENS, HU):
        for part in phase:
            note("factor_a", part)
        for part in v:
            note("factor_b", part)
        p0 = note("product_0", phase[0] * v[0])
        p2 = note("product_2", phase[0] * v[1])
        sine_re = note("product_2", phase[1] * v[1] + p0)
        sine_im = note("product_2", phase[1] * v[0] - p2)
        results["s"] = (round_sine(sine_re), round_sine(sine_im))
    return results


# registers and signals that share a width with a listed one
SAME_WIDTH = {"square_im_3": "square_re_3", "product_1": "product_0", "product_3": "product_2",
              "t_im": "t_re", "w_im": "w_re", "v0_im_16": "v0_re_16"}


def declared_widths(rtl_text):
    """Width and signedness of each declared logic signal, and of typed ones."""
    widths = {}
    declaration = r"logic\s+(signed\s+)?\[(\d+):0\]\s+([\w\s,]+?)(?:\[[\d:]+\])?;"
    for match in re.finditer(declaration, rtl_text):
        for name in match.group(3).split(","):
            widths[name.strip()] = (int(match.group(2)) + 1, bool(match.group(1)))
    for type_name, width in TYPE_WIDTHS.items():
        for match in re.finditer(type_name + r"\s+([\w\s,]+?);", rtl_text):
            for name in match.group(1).split(","):
                widths[name.strip()] = width
    return widths


def check(ranges, rtl_text, narrow=None):
    """Print needed against declared widths; return the number of overflows."""
    widths = declared_widths(rtl_text)
    if narrow is not None:
        if narrow not in widths:
            raise SystemExit(f"no declared signal {narrow} to narrow")
        widths[narrow] = (widths[narrow][0] - 1, widths[narrow][1])
    failures = 0
    print("register          declared  needed  range")
    for name in sorted(ranges.largest):
        if name not in widths:
            raise SystemExit(f"{name} is not declared in the RTL")
        bits, signed = widths[name]
        low, high = ranges.smallest[name], ranges.largest[name]
        needed = max(bits_needed(low, signed), bits_needed(high, signed))
        flag = ""
        if needed > bits:
            flag = "  OVERFLOW"
            failures += 1
        print(f"{name:16s}  {bits:4d}{'s' if signed else 'u'}  {needed:6d}   [{low}, {high}]{flag}")
    for name, other in SAME_WIDTH.items():
        if widths.get(name) != widths.get(other):
            print(f"{name} is declared unlike {other}")
            failures += 1
    return failures


def check_rsq_bounds():
    """Bounds of y and mn18*y over every mn18, which the RTL's widths rely on."""
    largest_y = 0
    largest_product = 0
    worst = 0.0
    for mn18 in range(1 << 16, 1 << 18):
        y, _, _ = arith.rsq_full(mn18 << 14)
        largest_y = max(largest_y, y)
        largest_product = max(largest_product, mn18 * y)
        # mn lies in [mn18, mn18 + 1) * 2^14, and y*sqrt(mn)/2^32 estimates 1
        for mn in (mn18 << 14, (mn18 + 1) << 14):
            worst = max(worst, abs(y * math.sqrt(mn) / 2.0 ** 32 - 1))
    failures = 0
    if largest_y >= 1 << 17:
        print(f"RSQ: y reaches {largest_y}, not below 2^17")
        failures += 1
    if largest_product >= 1 << 34:
        print(f"RSQ: mn18*y reaches {largest_product}, not below 2^34")
        failures += 1
    if worst >= 2.0 ** -15:
        print(f"RSQ: y*sqrt(m) is off 2^(16+q) by {worst:.3g}, not within 2^-15")
        failures += 1
    print(f"RSQ over every mn18: y <= {largest_y}, mn18*y <= {largest_product}, "
          f"relative error {worst:.3g}")
    return failures
