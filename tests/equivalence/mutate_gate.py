"""Copy of a flat netlist with one gate on a functional path changed to another cell."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from netlist import read_netlist  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R", help="master of the gate to change")
parser.add_argument("--to", default="OR2x2_ASAP7_75t_R", help="master it becomes, with the same pins")
parser.add_argument("--register", default="u_datapath.", help="start of the name of the register it feeds")
args = parser.parse_args()

instances = read_netlist(args.netlist)

# Loads of every net, and the nets at the scan flops' SE pins
loads = {}
for name, (master, pins) in instances.items():
    for pin, nets in pins.items():
        for net in nets:
            loads.setdefault(net, []).append((name, master, pin))
scan_enable = {net for name, (master, pins) in instances.items() if master.startswith("SDFH") for net in pins["SE"]}

# The first gate of that cell, in netlist order, whose output goes straight to
# the D pin of a register (of the datapath by default) and to no scan or clock
# pin, and whose inputs are no scan enable. It sits on a functional path.
chosen = None
for name, (master, pins) in instances.items():
    if master != args.cell:
        continue
    if any(net in scan_enable for pin in ("A", "B") for net in pins[pin]):
        continue
    sinks = [load for net in pins["Y"] for load in loads[net] if load[0] != name]
    if any(pin in ("SI", "SE", "CLK", "ENA") for _, _, pin in sinks):
        continue
    flops = [load for load in sinks
             if load[1].startswith("SDFH") and load[2] == "D" and load[0].startswith(args.register)]
    if flops:
        chosen = name, pins["Y"][0], flops[0][0]
        break
if chosen is None:
    sys.exit(f"no {args.cell} drives the D pin of a register {args.register}* in {args.netlist}")
name, net, flop = chosen

text = pathlib.Path(args.netlist).read_text()
written = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name
pattern = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)" + re.escape(written) + r"(\s*\()", re.M)
text, count = pattern.subn(lambda match: match.group(1) + args.to + match.group(2) + written + match.group(3), text)
if count != 1:
    sys.exit(f"instance {name} found {count} times in {args.netlist}")
pathlib.Path(args.out).write_text(text)
print(f"changed {name} from {args.cell} to {args.to}: its output {net} feeds D of {flop}")
