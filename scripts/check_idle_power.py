#!/usr/bin/env python3
"""Idle against full-load standard-cell power of the routed layout, from gate-level activity."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

import netlist

TESTBENCH = "dalby_svd_tb"
RECORD = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")


def figures(lines):
    found = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = float(words[2])
    return found


def run(command, log):
    print(" ".join(shlex.quote(word) for word in command))
    with open(log, "w") as out:
        return subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)


def read_saif(path, depth):
    """Duration and {net: (T0, T1, TX, TC)} of the nets at the given instance depth."""
    nets = {}
    duration = None
    blocks = []
    for line in open(path):
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
        elif text.startswith("(INSTANCE") or text == "(NET":
            blocks.append(text.split()[0])
        elif text == ")":
            if blocks:
                blocks.pop()
        elif blocks[-1:] == ["(NET"] and blocks.count("(INSTANCE") == depth:
            match = RECORD.match(text)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                nets[name] = tuple(int(value) for value in match.groups()[1:])
    return duration, nets


def escaped(name):
    # The SAIF reader takes dots and dollars as they are, and brackets escaped
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_pin_saif(path, top, duration, nets, instances, cells):
    """The activity of every net, given to every cell pin on it and to the ports."""
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", f"(INSTANCE {top}", "(NET"]

    def record(name, values):
        return f"({escaped(name)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))"

    lines += [record(name, values) for name, values in nets.items()]
    lines.append(")")
    for name, (master, pins) in instances.items():
        if master in cells and cells[master].physical:
            continue
        entries = []
        for pin, connected in pins.items():
            # A bus pin lists its nets from the most significant bit down
            for index, net in enumerate(connected):
                bit = pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - index}]"
                if net in nets:
                    entries.append(record(bit, nets[net]))
        if entries:
            lines += [f"(INSTANCE {escaped(name)}", "(NET", *entries, ")", ")"]
    lines += [")", ")"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--def", dest="layout", required=True, help="its layout")
    parser.add_argument("--spef", default="", help="its parasitics; estimated from placement when not given")
    parser.add_argument("--rtl", required=True, help="file list of the RTL and testbench")
    parser.add_argument("--gate", required=True, help="file list of the cell models, netlist and testbench")
    parser.add_argument("--simulate", required=True, help="command: FILE_LIST TOP SEED PLUSARGS...")
    parser.add_argument("--activity", required=True, help="command: FILE_LIST TOP SCOPE FROM_NS TO_NS SAIF PLUSARGS...")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    plusargs = ["+test=last_workload", "+period_ns=1"]

    # Windows, as the testbench prints them on the RTL
    rtl = run([*shlex.split(args.simulate), args.rtl, TESTBENCH, "1", *plusargs], out / "rtl.log")
    rtl.wait()
    rtl_lines = (out / "rtl.log").read_text().splitlines()
    times = figures(rtl_lines)
    if rtl.returncode != 0 or "BENCH PASS" not in rtl_lines:
        sys.exit(f"check_idle_power: the RTL run failed ({out / 'rtl.log'})")
    windows = {"workload": (times["workload_start_ns"], times["workload_end_ns"]),
               "idle": (times["idle_start_ns"], times["idle_end_ns"])}

    # Gate-level activity of both windows, side by side
    runs = {}
    for window, (start, end) in windows.items():
        runs[window] = run([*shlex.split(args.activity), args.gate, TESTBENCH, f"{TESTBENCH}.dut", str(start), str(end),
                            str(out / f"{window}.raw.saif"), *plusargs], out / f"gate_{window}.log")
    instances = netlist.read_netlist(args.netlist)
    cells = netlist.read_lef(netlist.cell_lefs(args.platform))
    for window, (start, end) in windows.items():
        runs[window].wait()
        gate = figures((out / f"gate_{window}.log").read_text().splitlines())
        key = f"{window}_start_ns"
        if gate.get(key) != times[key]:
            sys.exit(f"check_idle_power: the netlist reached {key} at {gate.get(key)}, the RTL at {times[key]} "
                     f"({out / f'gate_{window}.log'})")
        duration, nets = read_saif(out / f"{window}.raw.saif", 2)
        if duration != round((end - start) * 1000):
            sys.exit(f"check_idle_power: the {window} activity covers {duration} ps, not the window")
        write_pin_saif(out / f"{window}.saif", "dalby_svd", duration, nets, instances, cells)

    # Power of both windows in one session
    environment = dict(os.environ, PLATFORM_DIR=args.platform, LAYOUT_DEF=str(pathlib.Path(args.layout).resolve()),
                       SDC=str(pathlib.Path(args.sdc).resolve()),
                       PARASITICS=str(pathlib.Path(args.spef).resolve()) if args.spef else "",
                       SAIF_SCOPE="dalby_svd", POWER_REPORT=str(out / "power.txt"),
                       POWER_WINDOWS=" ".join(f"{window} {out / (window + '.saif')}" for window in windows))
    script = pathlib.Path(__file__).with_name("window_power.tcl").resolve()
    with open(out / "power.log", "w") as log:
        power = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)],
                               stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=out)
    if power.returncode != 0 or not (out / "power.txt").exists():
        sys.exit(f"check_idle_power: the power run failed ({out / 'power.log'})")

    wires = ""
    table = {}
    for line in (out / "power.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "wires":
            wires = " ".join(words[1:])
        else:
            table[words[0]] = [float(word) for word in words[1:]]

    print(f"Activity: gate-level simulation of the routed netlist ({TESTBENCH} +test=last_workload, "
          "registers started at random), every net's toggles given to the cell pins on it.")
    print(f"Power: OpenROAD report_power at the typical corner (TT libraries), wires {wires}.")
    print(f"{'window':<9} {'from ns':>9} {'to ns':>9} {'cells mW':>9} {'seq mW':>8} {'comb mW':>8} "
          f"{'clock mW':>8} {'SRAM mW':>8} {'annotated':>9}")
    for window, (start, end) in windows.items():
        cells_mw, sequential, combinational, clock, macro, annotated = table[window]
        print(f"{window:<9} {start:>9.1f} {end:>9.1f} {cells_mw:>9.3f} {sequential:>8.3f} {combinational:>8.3f} "
              f"{clock:>8.3f} {macro:>8.3f} {100 * annotated:>8.1f}%")

    short = [window for window in windows if table[window][5] < 0.95]
    if short:
        sys.exit(f"check_idle_power: FAIL, under 95% of the pins have activity in {', '.join(short)}")
    share = 100 * table["idle"][0] / table["workload"][0]
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"idle standard-cell power is {share:.1f}% of full load (limit {args.limit_pct:g}%)")
    if verdict == "FAIL":
        sys.exit(f"check_idle_power: FAIL, idle at {share:.1f}% of full load")
    print("check_idle_power: PASS")


if __name__ == "__main__":
    main()
