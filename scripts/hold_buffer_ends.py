#!/usr/bin/env python3
"""Hold buffers of a routed DEF (instances named holdN) by the ends that
their chains reach: scan inputs of RTL registers, scan inputs of spare
flip-flops, ports, SRAM inputs and other ends. A count from the netlist
alone, with no timing: make hold-classes gives each end's slack."""

import argparse
import collections
import re

OUTPUTS = {"Y", "QN", "H", "L", "GCLK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="routed DEF files")
    args = parser.parse_args()
    for path in args.defs:
        text = open(path).read()
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        master = {m.group(1): m.group(2) for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M)}
        nets = text[text.index("\nNETS "):text.index("END NETS")]
        loads = {}
        for net in nets.split(";"):
            head = net.split("+")[0]
            pins = [pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if pin[0] in master or pin[0] == "PIN"]
            drivers = [pin for pin in pins if pin[0] != "PIN" and pin[1] in OUTPUTS]
            if drivers:
                loads[drivers[0][0]] = [pin for pin in pins if pin != drivers[0]]

        def ends(inst):
            found = []
            for name, pin in loads.get(inst, []):
                if name != "PIN" and re.fullmatch(r"hold\d+", name):
                    found += ends(name)
                else:
                    found.append((name, pin))
            return found

        classes = collections.Counter()
        for inst in master:
            if not re.fullmatch(r"hold\d+", inst):
                continue
            kinds = set()
            for name, pin in ends(inst):
                if name == "PIN":
                    kinds.add("port")
                elif pin == "SI":
                    kinds.add("spare scan input" if name.startswith("spare_") else "scan input")
                elif master[name].startswith("fakeram"):
                    kinds.add("SRAM input")
                else:
                    kinds.add("other end")
            classes[" and ".join(sorted(kinds)) or "no load"] += 1
        total = sum(classes.values())
        print(f"{path}: {total} hold buffers")
        for kind, count in classes.most_common():
            print(f"  {count:6d}  {kind}")


if __name__ == "__main__":
    main()
