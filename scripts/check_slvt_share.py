#!/usr/bin/env python3
"""Share of super-low-Vt cells in a netlist, against its limit."""

import argparse
import collections
import re
import sys

import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limit-pct", type=float, default=35.0)
    args = parser.parse_args()

    cells = netlist.read_lef(netlist.cell_lefs(args.platform))
    counts = collections.Counter()
    for master, _ in netlist.read_netlist(args.netlist).values():
        if master not in cells:
            sys.exit(f"check_slvt_share: {master} is in no LEF")
        # Fill, decap and taps are left out, as in the sign-off's cell count, and so are the SRAMs
        if cells[master].physical or cells[master].kind == "BLOCK":
            continue
        match = FLAVOUR.search(master)
        if not match:
            sys.exit(f"check_slvt_share: {master} has no Vt flavour in its name")
        counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("check_slvt_share: the netlist has no standard cells")
    for flavour in ("R", "L", "SL"):
        print(f"{NAMES[flavour]:<5} {counts[flavour]:>7} {100 * counts[flavour] / total:6.1f}%")
    share = 100 * counts["SL"] / total
    print(f"SLVT share {share:.1f}% of {total} cells (limit {args.limit_pct:g}%)")
    if share > args.limit_pct:
        sys.exit("check_slvt_share: FAIL")
    print("check_slvt_share: PASS")


if __name__ == "__main__":
    main()
