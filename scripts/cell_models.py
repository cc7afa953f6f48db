#!/usr/bin/env python3
"""Simulation models of the cells that a netlist uses, written to one file."""

import argparse
import pathlib
import re
import sys

import netlist

VT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--clock-gate", required=True, help="our own model of ICGx1_ASAP7_75t_R")
    parser.add_argument("--macro", action="append", default=[], help="a macro that has a model of its own")
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    library = "\n".join(path.read_text() for path in sorted((platform / "verilog/stdcell").glob("asap7sc7p5t_*.v")))
    primitives = {match.group(1): match.group(0)
                  for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", library, re.S | re.M)}
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", library, re.S | re.M)}
    gate = pathlib.Path(args.clock_gate).read_text()
    cells = netlist.read_lef(netlist.cell_lefs(platform))
    used = {master for master, _ in netlist.read_netlist(args.netlist).values()}

    # Every Vt flavour has the function of its regular-Vt cell. Clock gates of
    # every size and flavour take our own model, the one the testbench uses.
    out = ["`timescale 1ns/1ps", *primitives.values()]
    missing = []
    for master in sorted(used - set(args.macro)):
        match = VT_SUFFIX.match(master)
        if master in cells and cells[master].physical:
            out.append(f"module {master};\nendmodule")
        elif match and match.group(1).startswith("ICG"):
            out.append(re.sub(r"\bmodule\s+ICGx1_ASAP7_75t_R\b", f"module {master}", gate))
        elif match and match.group(1) in modules:
            body = modules[match.group(1)]
            out.append(re.sub(r"^module\s+\w+", f"module {master}", body, count=1))
        else:
            missing.append(master)
    if missing:
        sys.exit(f"cell_models: no model for {', '.join(missing)}")

    pathlib.Path(args.output).write_text("\n\n".join(out) + "\n")
    print(f"cell_models: {len(out) - 1 - len(primitives)} cells in {args.output}")


if __name__ == "__main__":
    main()
