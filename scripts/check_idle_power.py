#!/usr/bin/env python3
"""Idle against full-load standard-cell power of the routed layout, from gate-level activity."""

import argparse
import os
import pathlib
import subprocess
import sys

from window_activity import TESTBENCH, read_windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", required=True, help="the windows file; each window's SAIF lies beside it")
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout")
    parser.add_argument("--spef", default="", help="its parasitics; estimated from placement when not given")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    windows = read_windows(args.windows)
    activity = pathlib.Path(args.windows).resolve().parent
    for window in windows:
        if not (activity / f"{window}.saif").exists():
            sys.exit(f"check_idle_power: no activity for {window} ({activity / (window + '.saif')})")

    # Power of both windows in one session
    environment = dict(os.environ, PLATFORM_DIR=args.platform, LAYOUT_DEF=str(pathlib.Path(args.layout).resolve()),
                       SDC=str(pathlib.Path(args.sdc).resolve()),
                       PARASITICS=str(pathlib.Path(args.spef).resolve()) if args.spef else "",
                       SAIF_SCOPE="dalby_svd", POWER_REPORT=str(out / "power.txt"),
                       POWER_WINDOWS=" ".join(f"{window} {activity / (window + '.saif')}" for window in windows))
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
