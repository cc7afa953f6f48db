#!/usr/bin/env python3
"""Workload and idle windows of the bench's last_workload run, and the routed netlist's activity in each."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

import netlist

TESTBENCH = "dalby_svd_tb"
PLUSARGS = ["+test=last_workload", "+period_ns=1"]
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
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def read_windows(path):
    """{window: (from ns, to ns)} as the windows step wrote them."""
    windows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        name, start, end = line.split()
        windows[name] = (float(start), float(end))
    return windows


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


def windows_step(args):
    out = pathlib.Path(args.out).resolve()
    log = out.with_name("rtl.log")
    code = run([*shlex.split(args.simulate), args.rtl, TESTBENCH, "1", *PLUSARGS], log)
    lines = log.read_text().splitlines()
    if code != 0 or "BENCH PASS" not in lines:
        sys.exit(f"window_activity: the RTL run failed ({log})")
    times = figures(lines)
    rows = []
    for window in ("workload", "idle"):
        keys = (f"{window}_start_ns", f"{window}_end_ns")
        if not all(key in times for key in keys):
            sys.exit(f"window_activity: the RTL run printed no {window} window ({log})")
        rows.append(f"{window} {times[keys[0]]} {times[keys[1]]}")
    out.write_text("\n".join(rows) + "\n")
    print("\n".join(rows))


def activity_step(args):
    windows = read_windows(args.windows)
    if args.window not in windows:
        sys.exit(f"window_activity: no window {args.window} in {args.windows}")
    start, end = windows[args.window]
    out = pathlib.Path(args.out).resolve()
    raw = out.with_name(f"{args.window}.raw.saif")
    log = out.with_name(f"gate_{args.window}.log")
    code = run([*shlex.split(args.activity), args.gate, TESTBENCH, f"{TESTBENCH}.dut", str(start), str(end),
                str(raw), *PLUSARGS], log)
    # The run is cut off at the window's end, so its exit status is not a verdict;
    # the window's start and the activity's length are
    if not raw.exists():
        sys.exit(f"window_activity: the gate-level run wrote no activity, exit status {code} ({log})")
    print(f"{args.window}: the gate-level run stopped at {end} ns with exit status {code}")

    # The netlist must reach the window when the RTL does
    key = f"{args.window}_start_ns"
    reached = figures(log.read_text().splitlines()).get(key)
    if reached != start:
        sys.exit(f"window_activity: the netlist reached {key} at {reached}, the RTL at {start} ({log})")
    duration, nets = read_saif(raw, 2)
    if duration != round((end - start) * 1000):
        sys.exit(f"window_activity: the {args.window} activity covers {duration} ps, not the window")

    instances = netlist.read_netlist(args.netlist)
    cells = netlist.read_lef(netlist.cell_lefs(args.platform))
    partial = out.with_name(out.name + ".partial")
    write_pin_saif(partial, "dalby_svd", duration, nets, instances, cells)
    os.replace(partial, out)
    print(f"{args.window}: {start} to {end} ns, {len(nets)} nets, {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    windows = steps.add_parser("windows", help="run the bench on the RTL and write the windows it prints")
    windows.add_argument("--rtl", required=True, help="file list of the RTL and testbench")
    windows.add_argument("--simulate", required=True, help="command: FILE_LIST TOP SEED PLUSARGS...")
    windows.add_argument("--out", required=True, help="windows file, one 'name from_ns to_ns' a line")

    activity = steps.add_parser("activity", help="gate-level activity of one window, as SAIF on the cell pins")
    activity.add_argument("window")
    activity.add_argument("--windows", required=True)
    activity.add_argument("--netlist", required=True, help="the routed netlist")
    activity.add_argument("--gate", required=True, help="file list of the cell models, netlist and testbench")
    activity.add_argument("--activity", required=True,
                          help="command: FILE_LIST TOP SCOPE FROM_NS TO_NS SAIF PLUSARGS...")
    activity.add_argument("--platform", required=True)
    activity.add_argument("--out", required=True, help="SAIF of the window; the raw run's SAIF goes beside it")

    args = parser.parse_args()
    if args.step == "windows":
        windows_step(args)
    else:
        activity_step(args)


if __name__ == "__main__":
    main()
