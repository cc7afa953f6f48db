#!/usr/bin/env python3
"""Stimulus and expected results for the datapath testbench.

We run a cycle model of the micro-operation stages over a directed prologue
and a random stream, take every value from the arithmetic model, and write
the memory files that the testbench reads.
"""

import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import arith  # noqa: E402


PACKAGE = (ROOT / "rtl" / "dalby_pkg.sv").read_text()


def package_constant(name):
    return int(re.search(r"localparam int %s = (\d+);" % name, PACKAGE).group(1))


LANES = package_constant("LANES")
LAT_ROT = package_constant("LAT_ROT")
LAT_LANE = package_constant("LAT_LANE")
LAT_RED = package_constant("LAT_RED")
ST_XBAR = package_constant("ST_XBAR")
ST_RESULT = package_constant("ST_LANE") + LAT_LANE
ST_WRITE = ST_RESULT + 1

OP_ROT, OP_MAC_FIRST, OP_MAC = 0, 1, 2
COEF_PARAM, COEF_U, COEF_IMM = 0, 1, 2
RED_NONE, RED_ALL, RED_HALVES = 0, 1, 2
ROP_GIVENS, ROP_HOUSE_A, ROP_HOUSE_B, ROP_HU, ROP_MAG = range(5)
RDEST_NONE, RDEST_PARAM, RDEST_U = 0, 1, 2

# SRAM numbering of this script: port A rams 0-2, port B rams 3-5
RAM_NAMES = ["ing0", "wb0", "cq", "ing1", "wb1", "vs"]
WRITE_RAMS = {"wr_wb0": 1, "wr_wb1": 4, "wr_vs": 5}


# Packing, most significant field first as in dalby_pkg

UOP_LAYOUT = (
    [("rd_a", 1), ("rd_a_ram", 2), ("rd_a_addr", 6),
     ("rd_b", 1), ("rd_b_ram", 2), ("rd_b_addr", 6),
     ("lane_en", LANES), ("x_sel", 4 * LANES), ("y_sel", 4 * LANES),
     ("op", 2), ("mac_conj", 1), ("mac_coef", 1), ("s_mode", 2),
     ("coef_src", 2), ("coef_idx", 4 * LANES), ("c_imm", 18),
     ("wb_clear", 1), ("wb_en", LANES), ("wb_slot", 3 * LANES),
     ("wb_ext_en", 1), ("wb_ext_slot", 3), ("wb_ext_data", 32),
     ("red_mode", 2),
     ("wr_wb0", 1), ("wr_wb0_addr", 6), ("wr_wb1", 1), ("wr_wb1_addr", 6),
     ("wr_vs", 1), ("wr_vs_addr", 6),
     ("tx_push", 1), ("tx_port_b", 1), ("tx_last", 1), ("tag", 8)])

ROT_REQ_LAYOUT = [
    ("valid", 1), ("op", 3), ("tag", 8), ("x", 96), ("y", 96), ("e", 32),
    ("hu_re", 17), ("hu_im", 17), ("yd", 18), ("qd", 6)]

ROT_RESP_LAYOUT = [
    ("valid", 1), ("op", 3), ("tag", 8), ("c", 18), ("s", 36), ("r", 32),
    ("v0_re", 17), ("v0_im", 17), ("d2", 48), ("yd", 18), ("qd", 6)]


def layout_width(layout):
    return sum(width for _, width in layout)


def pack(layout, values):
    word = 0
    for name, width in layout:
        value = values.get(name, 0)
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def field_mask(layout, names):
    return pack(layout, {name: -1 for name in names})


def pack_lanes(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * lane)
    return word


def pack_complex(value, width):
    mask = (1 << width) - 1
    return (value[0] & mask) | ((value[1] & mask) << width)


def tag_word(dest, index, job):
    return (dest << 6) | (index << 2) | job


def signed(value, width):
    return arith.wrap(value, width)


# Cycle model of the micro-operation stages

class Model:
    def __init__(self, memories):
        self.mem = [list(rows) for rows in memories]
        self.known = [[True] * 64 for _ in memories]
        self.rd = {"a": None, "b": None}
        self.param = [None] * 8
        self.u_file = [None] * 16
        self.acc = [None] * LANES
        self.wb = [None] * 8

    def run(self, stimulus, ingest, chain):
        cycles = len(stimulus)
        events = {"result": [], "red": [], "tx": [], "rot": []}
        commits = {}
        records = {}

        def at(cycle):
            return commits.setdefault(cycle, [])

        for cycle in range(cycles):
            uop, request = stimulus[cycle]

            # stage 0: reads, and the rule that no SRAM is read and written
            if uop is not None:
                writer = records.get(cycle - ST_WRITE)
                written = set()
                if writer is not None:
                    written = {ram for name, ram in WRITE_RAMS.items() if writer["uop"][name]}
                for port, offset in (("a", 0), ("b", 3)):
                    if uop["rd_" + port]:
                        ram = offset + uop["rd_%s_ram" % port]
                        if ram in written:
                            raise ValueError("cycle %d reads %s while it is written" %
                                             (cycle, RAM_NAMES[ram]))
                        data = self.mem[ram][uop["rd_%s_addr" % port]]
                        if not self.known[ram][uop["rd_%s_addr" % port]]:
                            data = None
                        at(cycle + 1).append(("rd", port, data))
                records[cycle] = {"uop": uop}

            # ST_XBAR
            record = records.get(cycle - ST_XBAR)
            if record is not None:
                self.crossbar(record, cycle, events)

            # ST_RESULT
            record = records.get(cycle - ST_RESULT)
            if record is not None:
                self.result_stage(record, cycle, events, at)

            # ST_WRITE
            record = records.get(cycle - ST_WRITE)
            if record is not None:
                wb_row = None
                if all(slot is not None for slot in self.wb):
                    wb_row = arith.pack_row(self.wb)
                for name, ram in WRITE_RAMS.items():
                    if record["uop"][name]:
                        at(cycle).append(("mem", ram, record["uop"][name + "_addr"], wb_row))

            # rotation-parameter unit
            if request is not None:
                response, mask = rotation(request)
                events["rot"].append((cycle + LAT_ROT, mask, response))
                at(cycle + LAT_ROT).append(("file", request, response))

            for change in commits.pop(cycle, []):
                self.commit(change)

        for rows in (ingest, chain):
            for _, ram, addr, data in rows:
                self.mem[ram][addr] = data
                self.known[ram][addr] = True
        return events

    def commit(self, change):
        kind = change[0]
        if kind == "rd":
            self.rd[change[1]] = change[2]
        elif kind == "mem":
            _, ram, addr, row = change
            self.mem[ram][addr] = row if row is not None else 0
            self.known[ram][addr] = row is not None
        elif kind == "wb":
            self.wb = change[1]
        elif kind == "file":
            _, request, response = change
            dest, index = request["dest"], request["index"]
            if dest == RDEST_PARAM:
                self.param[index] = (response["c"], response["s"])
            elif dest == RDEST_U:
                self.u_file[index] = response["s"]

    def crossbar(self, record, cycle, events):
        uop = record["uop"]
        sources = []
        for port in ("a", "b"):
            row = self.rd[port]
            sources += arith.unpack_row(row) if row is not None else [None] * 8

        if uop["tx_push"]:
            row = self.rd["b" if uop["tx_port_b"] else "a"]
            events["tx"].append((cycle, uop["tx_last"], row))

        results = [None] * LANES
        for lane in range(LANES):
            if not (uop["lane_en"] >> lane) & 1:
                continue
            x = sources[uop["x_sel"][lane]]
            y = sources[uop["y_sel"][lane]]
            index = uop["coef_idx"][lane]
            if uop["coef_src"] == COEF_PARAM:
                entry = self.param[index & 7]
                c, s = entry if entry is not None else (None, None)
            elif uop["coef_src"] == COEF_U:
                c, s = arith.K_ONE, self.u_file[index]
            else:
                c, s = signed(uop["c_imm"], 18), (0, 0)
            if uop["op"] == OP_ROT:
                if None not in (x, y, c, s):
                    results[lane] = arith.lane_rot(c, s, uop["s_mode"], x, y)
                self.acc[lane] = None
            else:
                first = uop["op"] == OP_MAC_FIRST
                m = s if uop["mac_coef"] else x
                if None in (m, y) or (not first and self.acc[lane] is None):
                    self.acc[lane] = None
                else:
                    self.acc[lane] = arith.mac(self.acc[lane], m, y, uop["mac_conj"],
                                               uop["mac_coef"], first)
        record["results"] = results
        record["acc"] = list(self.acc)

    def result_stage(self, record, cycle, events, at):
        uop = record["uop"]
        if uop["lane_en"]:
            events["result"].append((cycle, uop["tag"], uop["lane_en"], uop["op"],
                                     record["results"], record["acc"]))

        slots = [(0, 0)] * 8 if uop["wb_clear"] else list(self.wb)
        for lane in range(LANES):
            if (uop["wb_en"] >> lane) & 1:
                slots[uop["wb_slot"][lane]] = record["results"][lane]
        if uop["wb_ext_en"]:
            slots[uop["wb_ext_slot"]] = uop["wb_ext_data"]
        at(cycle).append(("wb", slots))

        if uop["red_mode"] != RED_NONE:
            acc = record["acc"]
            sums = [None, None, None]
            if uop["red_mode"] == RED_ALL and None not in acc:
                sums[0] = tuple(sum(a[k] for a in acc) for k in range(2))
            if uop["red_mode"] == RED_HALVES:
                if None not in acc[0:2]:
                    sums[1] = tuple(acc[0][k] + acc[1][k] for k in range(2))
                if None not in acc[2:4]:
                    sums[2] = tuple(acc[2][k] + acc[3][k] for k in range(2))
            events["red"].append((cycle + LAT_RED, uop["tag"], sums))


def rotation(request):
    """Expected rot_resp fields and the mask of the fields to compare."""
    op = request["op"]
    response = {"valid": 1, "op": op,
                "tag": tag_word(request["dest"], request["index"], request["job"])}
    checked = ["valid", "op", "tag"]
    if op == ROP_GIVENS:
        c, s, r = arith.givens(request["x"], request["y"])
        response.update(c=c, s=s, r=r)
        checked += ["c", "s", "r"]
    elif op == ROP_HOUSE_A:
        r_kk, v0, d2 = arith.house_a(request["x"][0], request["e"])
        response.update(r=r_kk, v0_re=v0[0], v0_im=v0[1], d2=d2)
        checked += ["r", "v0_re", "v0_im", "d2"]
    elif op == ROP_HOUSE_B:
        yd, qd = arith.house_b(request["x"][0])
        response.update(yd=yd, qd=qd)
        checked += ["yd", "qd"]
    elif op == ROP_HU:
        response["s"] = arith.hu((request["hu_re"], request["hu_im"]),
                                 request["yd"], request["qd"])
        checked += ["s"]
    elif op == ROP_MAG:
        response["r"] = (arith.mag(request["e"]), 0)
        checked += ["r"]
    return response, field_mask(ROT_RESP_LAYOUT, checked)


def pack_uop(uop):
    values = dict(uop)
    for name, width in (("x_sel", 4), ("y_sel", 4), ("coef_idx", 4), ("wb_slot", 3)):
        values[name] = pack_lanes(uop[name], width)
    values["wb_ext_data"] = pack_complex(uop["wb_ext_data"], 16)
    return pack(UOP_LAYOUT, values)


def pack_request(request):
    values = dict(request)
    values["valid"] = 1
    values["tag"] = tag_word(request["dest"], request["index"], request["job"])
    values["x"] = pack_complex(request["x"], 48)
    values["y"] = pack_complex(request["y"], 48)
    values["e"] = pack_complex(request["e"], 16)
    return pack(ROT_REQ_LAYOUT, values)


def pack_response(response):
    values = dict(response)
    values["s"] = pack_complex(response.get("s", (0, 0)), 18)
    values["r"] = pack_complex(response.get("r", (0, 0)), 16)
    return pack(ROT_RESP_LAYOUT, values)


# Stimulus

def empty_uop():
    uop = {name: 0 for name, _ in UOP_LAYOUT}
    for name in ("x_sel", "y_sel", "coef_idx", "wb_slot"):
        uop[name] = [0] * LANES
    uop["wb_ext_data"] = (0, 0)
    return uop


def empty_request():
    return {"op": ROP_GIVENS, "dest": RDEST_NONE, "index": 0, "job": 0,
            "x": (0, 0), "y": (0, 0), "e": (0, 0), "hu_re": 0, "hu_im": 0,
            "yd": 0, "qd": 0}


def random_element(generator):
    scale = generator.choice([32767, 16384, 2000, 100])
    return (generator.randint(-scale - 1, scale), generator.randint(-scale - 1, scale))


def random_row(generator):
    return arith.pack_row([random_element(generator) for _ in range(8)])


def random_request(generator):
    request = empty_request()
    request["op"] = generator.choice([ROP_GIVENS] * 4 + [ROP_HU] * 3 +
                                     [ROP_HOUSE_A, ROP_HOUSE_B, ROP_MAG])
    request["job"] = generator.randrange(4)
    op = request["op"]
    if op == ROP_GIVENS:
        request["dest"] = generator.choice([RDEST_PARAM, RDEST_PARAM, RDEST_NONE])
        bits = generator.randrange(1, 46)
        for name in ("x", "y"):
            limit = 1 << bits
            request[name] = (generator.randint(-limit, limit), generator.randint(-limit, limit))
        if generator.random() < 0.1:
            request["y"] = (0, 0)
        if generator.random() < 0.05:
            request["x"] = (0, 0)
    elif op == ROP_HU:
        request["dest"] = generator.choice([RDEST_U, RDEST_U, RDEST_NONE])
        limit = 1 << 16
        request["hu_re"] = generator.randrange(-limit, limit)
        request["hu_im"] = generator.randrange(-limit, limit)
        request["yd"], request["qd"] = arith.rsq(generator.randrange(1 << 20, 1 << 34))
    elif op == ROP_HOUSE_A:
        # a scaled QR column has a norm below one, so sigma stays under 2^30
        column = [random_element(generator) for _ in range(generator.randrange(1, 17))]
        sigma = sum(arith.mac_product(a, a, True, False)[0] for a in column)
        while sigma >= 63 << 24:
            column = [(a[0] >> 1, a[1] >> 1) for a in column]
            sigma = sum(arith.mac_product(a, a, True, False)[0] for a in column)
        request["x"] = (sigma, 0)
        request["e"] = column[0]
    elif op == ROP_HOUSE_B:
        request["x"] = (generator.randrange(0, 1 << 33), 0)
    else:
        request["e"] = random_element(generator)
    if request["dest"] == RDEST_PARAM:
        request["index"] = generator.randrange(8)
    elif request["dest"] == RDEST_U:
        request["index"] = generator.randrange(16)
    return request


class Builder:
    """Collects one (uop, request) pair per cycle and keeps the write map."""

    def __init__(self):
        self.stimulus = []
        self.junk = {}
        self.tag = 0

    def cycle(self):
        return len(self.stimulus)

    def writes_at(self, cycle):
        source = cycle - ST_WRITE
        if 0 <= source < len(self.stimulus) and self.stimulus[source][0] is not None:
            uop = self.stimulus[source][0]
            return {ram for name, ram in WRITE_RAMS.items() if uop[name]}
        return set()

    def requested_last(self):
        return bool(self.stimulus) and self.stimulus[-1][1] is not None

    def issue(self, uop=None, request=None):
        if uop is not None:
            uop["tag"] = self.tag
            self.tag = (self.tag + 1) & 0xFF
        self.stimulus.append((uop, request))

    def idle(self, count):
        for _ in range(count):
            self.issue()


def directed(build, generator):
    """Row reads, pushes, parameter timing, norms and writes, step by step."""

    # every SRAM through its read register to the chain transmitter
    for ram_a, ram_b in ((0, 0), (1, 1), (2, 2)):
        uop = empty_uop()
        uop.update(rd_a=1, rd_a_ram=ram_a, rd_a_addr=5 + ram_a,
                   rd_b=1, rd_b_ram=ram_b, rd_b_addr=9 + ram_b, tx_push=1)
        build.issue(uop)
        uop = empty_uop()
        uop.update(tx_push=1, tx_port_b=1, tx_last=1)
        build.issue(uop)
    build.idle(2)

    # fill both coefficient files, one request every other cycle
    for index in range(8):
        request = empty_request()
        request.update(op=ROP_GIVENS, dest=RDEST_PARAM, index=index, job=1,
                       x=(generator.randint(-1 << 30, 1 << 30), generator.randint(-1 << 30, 1 << 30)),
                       y=(generator.randint(-1 << 30, 1 << 30), generator.randint(-1 << 30, 1 << 30)))
        build.issue(None, request)
        build.idle(1)
    for index in range(16):
        request = empty_request()
        yd, qd = arith.rsq(generator.randrange(1 << 28, 1 << 32))
        request.update(op=ROP_HU, dest=RDEST_U, index=index, job=0,
                       hu_re=generator.randrange(-1 << 15, 1 << 15),
                       hu_im=generator.randrange(-1 << 15, 1 << 15), yd=yd, qd=qd)
        build.issue(None, request)
        build.idle(1)
    build.idle(LAT_ROT + 2)

    # A rotation issued LAT_ROT - 1 cycles after its GIVENS request must see
    # the new entry and one issued a cycle earlier must still see the old one.
    start = build.cycle()
    request = empty_request()
    request.update(op=ROP_GIVENS, dest=RDEST_PARAM, index=3, job=1,
                   x=(1 << 40, 3 << 38), y=(-5 << 37, 7 << 36))
    build.issue(None, request)
    while build.cycle() < start + LAT_ROT - 2:
        uop = empty_uop()
        if build.cycle() == start + LAT_ROT - 3:
            uop.update(rd_a=1, rd_a_ram=1, rd_a_addr=20, rd_b=1, rd_b_ram=1, rd_b_addr=21)
            build.issue(uop)
        else:
            build.idle(1)
    for _ in range(2):
        uop = empty_uop()
        uop.update(lane_en=(1 << LANES) - 1, op=OP_ROT, coef_src=COEF_PARAM,
                   coef_idx=[3] * LANES, s_mode=0,
                   x_sel=[lane for lane in range(LANES)],
                   y_sel=[8 + lane for lane in range(LANES)])
        build.issue(uop)
    build.idle(4)

    # norms of a row with the reduction tree, all lanes and in halves
    for mode in (RED_ALL, RED_HALVES):
        for step in range(2):
            uop = empty_uop()
            uop.update(rd_a=1, rd_a_ram=0, rd_a_addr=12 + step,
                       lane_en=(1 << LANES) - 1,
                       op=OP_MAC_FIRST if step == 0 else OP_MAC, mac_conj=1,
                       x_sel=[2 * lane for lane in range(LANES)],
                       y_sel=[2 * lane for lane in range(LANES)])
            build.issue(uop)
            uop = empty_uop()
            uop.update(lane_en=(1 << LANES) - 1, op=OP_MAC, mac_conj=1,
                       x_sel=[2 * lane + 1 for lane in range(LANES)],
                       y_sel=[2 * lane + 1 for lane in range(LANES)],
                       red_mode=mode if step == 1 else RED_NONE)
            build.issue(uop)
        build.idle(3)

    # dot products with the u file as in a QR step
    for step in range(3):
        uop = empty_uop()
        uop.update(rd_b=1, rd_b_ram=1, rd_b_addr=30 + step, lane_en=(1 << LANES) - 1,
                   op=OP_MAC_FIRST if step == 0 else OP_MAC, mac_conj=1, mac_coef=1,
                   coef_src=COEF_U, coef_idx=[4 * step + lane for lane in range(LANES)],
                   y_sel=[8 + lane for lane in range(LANES)],
                   red_mode=RED_ALL if step == 2 else RED_NONE)
        build.issue(uop)
    build.idle(3)

    # a row copied into all three write banks, then read back
    for half in range(2):
        uop = empty_uop()
        uop.update(rd_a=half == 0, rd_a_ram=2, rd_a_addr=40,
                   lane_en=(1 << LANES) - 1, op=OP_ROT, coef_src=COEF_IMM, c_imm=65536,
                   x_sel=[4 * half + lane for lane in range(LANES)],
                   wb_clear=half == 0, wb_en=(1 << LANES) - 1,
                   wb_slot=[4 * half + lane for lane in range(LANES)],
                   wb_ext_en=half == 1, wb_ext_slot=6, wb_ext_data=(1234, -4321))
        if half == 1:
            uop.update(wr_wb0=1, wr_wb0_addr=50, wr_wb1=1, wr_wb1_addr=51, wr_vs=1, wr_vs_addr=52)
        build.issue(uop)
    build.idle(ST_WRITE)
    uop = empty_uop()
    uop.update(rd_a=1, rd_a_ram=1, rd_a_addr=50, rd_b=1, rd_b_ram=1, rd_b_addr=51, tx_push=1)
    build.issue(uop)
    uop = empty_uop()
    uop.update(rd_b=1, rd_b_ram=2, rd_b_addr=52, tx_push=1, tx_port_b=1)
    build.issue(uop)
    uop = empty_uop()
    uop.update(tx_push=1, tx_port_b=1, tx_last=1)
    build.issue(uop)
    build.idle(4)


def random_stream(build, generator, cycles):
    """Random micro-operations that keep the read-write rule, and rotation
    requests at least two cycles apart."""
    end = build.cycle() + cycles
    mac_window = False
    while build.cycle() < end:
        cycle = build.cycle()
        if generator.random() < 0.005:
            build.idle(generator.randrange(20, 40))
            continue
        request = random_request(generator) if generator.random() < 0.15 else None
        if build.requested_last():
            request = None
        if generator.random() < 0.15:
            junk = empty_uop()
            junk.update(rd_a=1, rd_b=1, lane_en=(1 << LANES) - 1, wr_wb0=1, wr_wb1=1,
                        wr_vs=1, tx_push=1, wb_clear=1, red_mode=RED_ALL)
            build.stimulus.append((None, request))
            build.junk[cycle] = junk
            continue

        uop = empty_uop()
        written = build.writes_at(cycle)
        for port, offset in (("a", 0), ("b", 3)):
            if generator.random() < 0.6:
                choices = [ram for ram in range(3) if offset + ram not in written]
                ram = generator.choice(choices)
                rows = 48 if ram == 0 else (56 if ram == 2 else 64)
                uop["rd_" + port] = 1
                uop["rd_%s_ram" % port] = ram
                uop["rd_%s_addr" % port] = generator.randrange(rows)

        if generator.random() < 0.8:
            uop["lane_en"] = generator.randrange(1, 1 << LANES)
        uop["x_sel"] = [generator.randrange(16) for _ in range(LANES)]
        uop["y_sel"] = [generator.randrange(16) for _ in range(LANES)]
        if cycle % 16 == 0:
            mac_window = generator.random() < 0.5
        if mac_window:
            uop["op"] = OP_MAC_FIRST if generator.random() < 0.2 else OP_MAC
        else:
            uop["op"] = OP_ROT
        uop["mac_conj"] = generator.randrange(2)
        uop["mac_coef"] = generator.randrange(2)
        uop["s_mode"] = generator.randrange(4)
        uop["coef_src"] = generator.choice([COEF_PARAM, COEF_U, COEF_IMM])
        uop["coef_idx"] = [generator.randrange(16) for _ in range(LANES)]
        uop["c_imm"] = generator.choice([65536, 32768, 16384, generator.randrange(1 << 18)])

        uop["wb_clear"] = int(generator.random() < 0.3)
        uop["wb_en"] = generator.randrange(1 << LANES) & uop["lane_en"]
        uop["wb_slot"] = [generator.randrange(8) for _ in range(LANES)]
        uop["wb_ext_en"] = int(generator.random() < 0.2)
        uop["wb_ext_slot"] = generator.randrange(8)
        uop["wb_ext_data"] = random_element(generator)
        uop["red_mode"] = generator.choice([RED_NONE, RED_NONE, RED_ALL, RED_HALVES])

        if uop["op"] != OP_ROT:
            uop["wb_en"] = 0

        # the uop issued ST_WRITE cycles later steers its reads around these
        for name in WRITE_RAMS:
            if generator.random() < 0.2:
                uop[name] = 1
                uop[name + "_addr"] = generator.randrange(64)

        if generator.random() < 0.1:
            uop["tx_push"] = 1
            uop["tx_port_b"] = generator.randrange(2)
            uop["tx_last"] = generator.randrange(2)
        build.issue(uop, request)


def collision(build):
    """A read of u_wb0 in the cycle in which an earlier uop writes it."""
    uop = empty_uop()
    uop.update(wr_wb0=1, wr_wb0_addr=3)
    build.issue(uop)
    build.idle(ST_WRITE - 1)
    uop = empty_uop()
    uop.update(rd_a=1, rd_a_ram=1, rd_a_addr=4)
    build.issue(uop)


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word & ((1 << width) - 1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected lane result")
    parser.add_argument("--collision", action="store_true",
                        help="read an SRAM in the cycle in which it is written")
    args = parser.parse_args()
    generator = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    memories = [[random_row(generator) for _ in range(64)] for _ in RAM_NAMES]
    build = Builder()
    ingest = []
    chain = []
    if args.collision:
        collision(build)
    else:
        directed(build, generator)
        random_stream(build, generator, args.cycles)
        # ingest and chain writes spread over the random stream, in order
        for queue, rams, first_row in ((ingest, [0, 3], 48), (chain, [2], 56)):
            starts = sorted(generator.randrange(100, build.cycle()) for _ in range(60))
            for start in starts:
                queue.append((start, generator.choice(rams), generator.randrange(first_row, 64),
                              random_row(generator)))
    build.idle(LAT_ROT + ST_WRITE + 8)

    model = Model(memories)
    stimulus = build.stimulus
    if args.collision:
        events = {"result": [], "red": [], "tx": [], "rot": []}
    else:
        events = model.run(stimulus, ingest, chain)

    stim_words = []
    for cycle, (uop, request) in enumerate(stimulus):
        if uop is not None:
            word = (1 << layout_width(UOP_LAYOUT)) | pack_uop(uop)
        else:
            word = pack_uop(build.junk.get(cycle, empty_uop()))
        word <<= layout_width(ROT_REQ_LAYOUT)
        if request is not None:
            word |= pack_request(request)
        stim_words.append(word)

    result_words = []
    corrupted = not args.corrupt
    for cycle, tag, lane_en, op, results, acc in events["result"]:
        result_mask = acc_mask = 0
        result_word = acc_word = 0
        for lane in range(LANES):
            if not (lane_en >> lane) & 1:
                continue
            if op == OP_ROT and results[lane] is not None:
                value = results[lane]
                if not corrupted:
                    value = (value[0] ^ 1, value[1])
                    corrupted = True
                result_mask |= 1 << lane
                result_word |= pack_complex(value, 16) << (32 * lane)
            if op != OP_ROT and acc[lane] is not None:
                acc_mask |= 1 << lane
                acc_word |= pack_complex(acc[lane], 48) << (96 * lane)
        word = cycle
        word = (word << 8) | tag
        word = (word << LANES) | result_mask
        word = (word << LANES) | acc_mask
        word = (word << (32 * LANES)) | result_word
        word = (word << (96 * LANES)) | acc_word
        result_words.append(word)

    red_words = []
    for cycle, tag, sums in events["red"]:
        mask = sum(1 << (2 - k) for k in range(3) if sums[k] is not None)
        word = (cycle << 8) | tag
        word = (word << 3) | mask
        for value in sums:
            word = (word << 96) | pack_complex(value if value is not None else (0, 0), 48)
        red_words.append(word)

    tx_words = [(cycle << 258) | (int(row is not None) << 257) | (last << 256) | (row or 0)
                for cycle, last, row in events["tx"]]

    rot_width = layout_width(ROT_RESP_LAYOUT)
    rot_words = [(((cycle << rot_width) | mask) << rot_width) | (pack_response(response) & mask)
                 for cycle, mask, response in events["rot"]]

    write_words = [(start << 263) | ((ram == 3) << 262) | (addr << 256) | data
                   for start, ram, addr, data in ingest]
    chain_words = [(start << 262) | (addr << 256) | data for start, _, addr, data in chain]

    out = args.out
    for index, name in enumerate(RAM_NAMES):
        write_hex(out / ("init_%s.hex" % name), memories[index], 256)
        final = [(int(model.known[index][row]) << 256) | model.mem[index][row] for row in range(64)]
        write_hex(out / ("final_%s.hex" % name), final, 257)
    write_hex(out / "stim.hex", stim_words, 1 + layout_width(UOP_LAYOUT) + layout_width(ROT_REQ_LAYOUT))
    write_hex(out / "exp_result.hex", result_words, 40 + 2 * LANES + 128 * LANES)
    write_hex(out / "exp_red.hex", red_words, 43 + 288)
    write_hex(out / "exp_tx.hex", tx_words, 32 + 258)
    write_hex(out / "exp_rot.hex", rot_words, 32 + 2 * rot_width)
    write_hex(out / "ing_writes.hex", write_words, 16 + 263)
    write_hex(out / "cq_writes.hex", chain_words, 16 + 262)
    counts = [len(stimulus), len(result_words), len(red_words), len(tx_words), len(rot_words),
              len(write_words), len(chain_words), layout_width(UOP_LAYOUT),
              layout_width(ROT_REQ_LAYOUT), rot_width, LANES]
    write_hex(out / "counts.hex", counts, 32)
    print("datapath vectors: %d cycles, %d results, %d reductions, %d pushes, %d responses"
          % tuple(counts[:5]))


if __name__ == "__main__":
    main()
