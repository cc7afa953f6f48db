"""Reading of the flow's flat Verilog netlists and the cells' LEF."""

import pathlib
import re

TOKEN = re.compile(r"\\\S+|[\w$\[\]'][\w$.\[\]:']*|[(){},;.]")


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.outputs = set()

    @property
    def physical(self):
        return self.kind in ("CORE SPACER", "CORE WELLTAP")


def read_lef(paths):
    """{master: Cell} with each master's class and output pins."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], Cell(words[1], ""))
            elif cell and words[0] == "CLASS" and not cell.kind:
                cell.kind = " ".join(words[1:3])
            elif cell and words[0] == "PIN":
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                cell.outputs.add(pin)
            elif cell and words[0] == "END" and words[1:] == [pin]:
                pin = None
    return cells


def cell_lefs(platform):
    folder = pathlib.Path(platform) / "lef"
    return sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(folder.glob("fakeram*.lef"))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """{instance: (master, {pin: [nets]})} of the netlist's one module."""
    # Synthesis writes a comment ahead of the module, which would parse as an instance
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", pathlib.Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    instances = {}
    at = 0
    count = len(tokens)
    while at < count:
        word = tokens[at]
        if word in ("module", "input", "output", "inout", "wire", "assign"):
            while tokens[at] != ";":
                at += 1
            at += 1
            continue
        if word == "endmodule":
            break
        master, name = word, plain(tokens[at + 1])
        at += 3
        pins = {}
        while tokens[at] != ")":
            if tokens[at] == ",":
                at += 1
                continue
            pin = tokens[at + 1]
            at += 3
            nets = []
            depth = 0
            while depth or tokens[at] != ")":
                token = tokens[at]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token != ",":
                    nets.append(plain(token))
                at += 1
            pins[pin] = nets
            at += 1
        instances[name] = (master, pins)
        at += 2
    return instances
