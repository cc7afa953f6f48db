#!/usr/bin/env python3
"""Scan shift through every chain of a routed netlist, in simulation."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

import netlist

CHAINS = 9
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


def trace_chains(instances):
    """[(flops, inverting)] for each chain, from scan_in[c] to scan_out[c].

    Buffers and inverters may stand between two flops, as repair leaves them.
    Each scan flop has QN only, so every flop inverts too."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))

    def next_stop(net, chain):
        # Where the chain goes from this net: one scan input or the chain's port
        stops = []
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            if net == f"scan_out[{chain}]":
                stops.append((None, inverted))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SI":
                    stops.append((name, inverted))
                elif pin == "A" and BUFFER.match(master):
                    pending.append((pins["Y"][0], inverted))
                elif pin == "A" and INVERTER.match(master):
                    pending.append((pins["Y"][0], inverted ^ 1))
        return stops

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inverting = 0
        while True:
            stops = next_stop(net, chain)
            if len(stops) != 1:
                where = ", ".join(name or f"scan_out[{chain}]" for name, _ in stops) or "nothing"
                sys.exit(f"check_scan_shift: chain {chain} goes from net {net} to {where}")
            name, inverted = stops[0]
            inverting ^= inverted
            if name is None:
                break
            if name in on_chain:
                sys.exit(f"check_scan_shift: {name} is reached twice (chain {chain})")
            on_chain.add(name)
            flops.append(name)
            inverting ^= 1
            net = instances[name][1]["QN"][0]
        chains.append((flops, inverting))

    # Full scan: every scan flop sits on a chain
    left = [name for name, (master, pins) in instances.items() if "SI" in pins and name not in on_chain]
    if left:
        sys.exit(f"check_scan_shift: {len(left)} scan flops are on no chain, such as {', '.join(left[:5])}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="command: FILE_LIST TOP SEED PLUSARGS...")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = trace_chains(netlist.read_netlist(args.netlist))

    table = [f"{'chain':>5} {'flops':>6} {'inverting':>9}  first and last flop"]
    for chain, (flops, inverting) in enumerate(chains):
        table.append(f"{chain:>5} {len(flops):>6} {'yes' if inverting else 'no':>9}  {flops[0]} ... {flops[-1]}")
    print("\n".join(table))
    (out / "chains.txt").write_text("\n".join(table) + "\n")

    file_list = out / "files.f"
    file_list.write_text("\n".join(str(pathlib.Path(path).resolve()) for path in [*args.models, args.netlist, args.bench]) + "\n")
    plusargs = []
    for chain, (flops, inverting) in enumerate(chains):
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverting}"]
    command = [*shlex.split(args.simulate), str(file_list), "scan_shift_tb", str(args.seed), *plusargs]
    print(" ".join(command))
    with open(out / "simulation.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    lines = (out / "simulation.log").read_text().splitlines()
    print("\n".join(line for line in lines if line.startswith(("chain", "SCAN"))))

    passed = run.returncode == 0 and "SCAN PASS" in lines and not any(line.startswith("SCAN FAIL") for line in lines)
    if not passed:
        print("\n".join(lines[-20:]))
        sys.exit(f"check_scan_shift: FAIL (simulator exit {run.returncode}, log {out / 'simulation.log'})")
    print("check_scan_shift: PASS")


if __name__ == "__main__":
    main()
