#!/usr/bin/env python3
"""Chain paths between two abutted nodes, from the block's own Liberty timing views."""

import argparse
import re
import sys

# Outputs of one node and the inputs of the next that they drive
GROUPS = [("cout_data", "cin_data", 256), ("cout_valid", "cin_valid", 0), ("cout_last", "cin_last", 0),
          ("cout_tag", "cin_tag", 8), ("cout_exp", "cin_exp", 4), ("cin_ready", "cout_ready", 0)]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def read_view(path):
    """{pin: {"capacitance": fF, (timing_type, table): ([index], [values])}}"""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth = 1
        at = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        body = text[match.end():at]
        pin = {}
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", body)
        pin["capacitance"] = float(capacitance.group(1)) if capacitance else 0.0
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            for table, content in re.findall(r"(\w+)\(\w+\)\s*\{(.*?)\}", group, re.S):
                index = re.search(r'index_1\("([^"]*)"\)', content)
                values = re.search(r'values\("([^"]*)"\)', content)
                pin[(kind, table)] = (numbers(index.group(1)) if index else [], numbers(values.group(1)))
        pins[match.group(1)] = pin
    return pins


def lookup(table, load):
    """One-dimensional table at a load, linear between and beyond its points."""
    index, values = table
    if not index:
        return values[0]
    at = 1
    while at < len(index) - 1 and index[at] < load:
        at += 1
    share = (load - index[at - 1]) / (index[at] - index[at - 1])
    return values[at - 1] + share * (values[at] - values[at - 1])


def pairs():
    for source, sink, width in GROUPS:
        if width:
            for bit in range(width):
                yield source, f"{source}[{bit}]", f"{sink}[{bit}]"
        else:
            yield source, source, sink


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="the block's view at the slow corner")
    parser.add_argument("--fast", required=True, help="the block's view at the fast corner")
    parser.add_argument("--period-ps", type=float, default=1000.0)
    parser.add_argument("--setup-uncertainty-ps", type=float, default=30.0)
    parser.add_argument("--hold-uncertainty-ps", type=float, default=10.0)
    parser.add_argument("--skew-ps", type=float, default=50.0, help="clock skew allowed between the nodes' clock ports")
    parser.add_argument("--derate-pct", type=float, default=5.0)
    args = parser.parse_args()

    # The views are timed without derates or uncertainty. Read at the top, a
    # view's clock to output takes the cell derate and its setup and hold stay
    # as written, so the same is done here.
    late = 1 + args.derate_pct / 100
    early = 1 - args.derate_pct / 100

    views = {"slow": read_view(args.slow), "fast": read_view(args.fast)}
    setup_budget = args.period_ps - args.setup_uncertainty_ps - args.skew_ps
    hold_need = args.hold_uncertainty_ps + args.skew_ps
    print(f"Setup: clock to output plus setup at most {setup_budget:g} ps (period {args.period_ps:g}, "
          f"uncertainty {args.setup_uncertainty_ps:g}, skew {args.skew_ps:g}).")
    print(f"Hold: clock to output less hold at least {hold_need:g} ps (uncertainty {args.hold_uncertainty_ps:g}, "
          f"skew {args.skew_ps:g}).")
    print(f"Each output drives the next node's pin alone, at that pin's capacitance. Clock to output is derated "
          f"by {args.derate_pct:g}% (late for setup, early for hold).")
    print(f"{'corner':<6} {'group':<10} {'pins':>4} {'setup ps':>9} {'slack':>7} {'hold ps':>8} {'slack':>7}  worst setup pair")

    misses = []
    for corner, view in views.items():
        worst = {}
        for group, source, sink in pairs():
            if source not in view or sink not in view:
                sys.exit(f"check_chain_budget: the {corner} view has no pin {source if source not in view else sink}")
            load = view[sink]["capacitance"]
            try:
                # A rising output is a rising input at the next node
                setups = [late * lookup(view[source][("rising_edge", f"cell_{edge}")], load)
                          + view[sink][("setup_rising", f"{edge}_constraint")][1][0] for edge in ("rise", "fall")]
                holds = [early * lookup(view[source][("rising_edge", f"cell_{edge}")], load)
                         - view[sink][("hold_rising", f"{edge}_constraint")][1][0] for edge in ("rise", "fall")]
            except KeyError as missing:
                sys.exit(f"check_chain_budget: {source} or {sink} has no {missing} arc in the {corner} view")
            entry = worst.setdefault(group, {"pins": 0, "setup": -1e9, "hold": 1e9, "pair": ""})
            entry["pins"] += 1
            if max(setups) > entry["setup"]:
                entry["setup"] = max(setups)
                entry["pair"] = f"{source} to {sink}"
            entry["hold"] = min(entry["hold"], min(holds))
        for group, entry in worst.items():
            setup_slack = setup_budget - entry["setup"]
            hold_slack = entry["hold"] - hold_need
            print(f"{corner:<6} {group:<10} {entry['pins']:>4} {entry['setup']:>9.1f} {setup_slack:>7.1f} "
                  f"{entry['hold']:>8.1f} {hold_slack:>7.1f}  {entry['pair']}")
            if setup_slack < 0:
                misses.append(f"{corner} {group} setup by {-setup_slack:.1f} ps")
            if hold_slack < 0:
                misses.append(f"{corner} {group} hold by {-hold_slack:.1f} ps")

    if misses:
        sys.exit("check_chain_budget: FAIL, " + "; ".join(misses))
    print("check_chain_budget: PASS")


if __name__ == "__main__":
    main()
