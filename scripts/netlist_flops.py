#!/usr/bin/env python3
"""Count the flops of a gate netlist that belong on the scan chains."""

import argparse
import glob
import os
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"\d*'")
NAME = re.compile(r"\\|[A-Za-z_]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def read_cells(lef_files):
    """Pin directions of every cell, and the names of the tie cells."""
    directions = {}
    ties = set()
    for path in lef_files:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    directions[cell] = {}
                elif cell and words[0] == "CLASS" and words[1:3] in (["CORE", "TIEHIGH"], ["CORE", "TIELOW"]):
                    ties.add(cell)
                elif cell and words[0] == "PIN":
                    pin = words[1]
                elif cell and pin and words[0] == "DIRECTION":
                    directions[cell][pin] = words[1]
                elif cell and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    directions[cell].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, ties


def net_names(tokens):
    """The nets of a connection: a name with an optional bit, a concatenation or a constant."""
    names = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if CONSTANT.match(token) or token.isdigit():
            names.append("constant")
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            end = tokens.index("]", position)
            name += "[" + "".join(tokens[position + 1:end]) + "]"
            position = end + 1
        names.append(name)
    return names


def read_netlist(path):
    """Ports, instances as (cell, name, {pin: [nets]}) and the nets of assign statements."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    ports = set()
    instances = []
    assigned = []
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "endmodule":
            statement = statement[1:]
            head = statement[0] if statement else ""
        if head in ("input", "output", "inout"):
            ports.update(name.lstrip("\\") for name in statement[1:] if NAME.match(name))
        elif head == "assign":
            assigned.extend(net_names(statement[1:]))
        elif head not in KEYWORDS and len(statement) > 2:
            cell = statement[0]
            position = 1
            if statement[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    if depth == 0:
                        break
                position += 1
            name = statement[position].lstrip("\\")
            pins = {}
            body = statement[position + 2:-1]
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1]
                    depth = 0
                    start = index + 2
                    end = start
                    while True:
                        depth += {"(": 1, ")": -1}.get(body[end], 0)
                        if depth == 0:
                            break
                        end += 1
                    pins[pin] = net_names(body[start + 1:end])
                    index = end + 1
                else:
                    index += 1
            instances.append((cell, name, pins))
        statement = []
    return ports, instances, assigned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cells", default=r"^(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$",
                        help="pattern of the flop cells")
    parser.add_argument("--lef", nargs="*",
                        help="cell LEFs, by default the kit's three thresholds")
    args = parser.parse_args()

    lef_files = args.lef or sorted(glob.glob(os.path.join(
        os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    if not lef_files:
        sys.exit("netlist_flops: no cell LEF found")
    directions, ties = read_cells(lef_files)
    ports, instances, assigned = read_netlist(args.netlist)

    # Nets that a tie cell drives, and how often each net is connected
    tie_nets = {"constant"}
    uses = Counter(assigned)
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            uses.update(nets)
            if cell in ties and directions[cell].get(pin) == "OUTPUT":
                tie_nets.update(nets)

    def is_port(net):
        return net in ports or net.split("[")[0] in ports

    # A flop is unused when every signal input is tied and every output is open.
    flop_pattern = re.compile(args.cells)
    flops = 0
    unused = []
    for cell, name, pins in instances:
        if not flop_pattern.match(cell):
            continue
        flops += 1
        inputs = [pin for pin, direction in directions[cell].items() if direction == "INPUT"]
        outputs = [pin for pin, direction in directions[cell].items() if direction == "OUTPUT"]
        tied = all(pins.get(pin) and all(net in tie_nets for net in pins[pin]) for pin in inputs)
        open_outputs = all(all(uses[net] == 1 and not is_port(net) for net in pins.get(pin, []))
                           for pin in outputs)
        if tied and open_outputs:
            unused.append(name)

    print(f"netlist_flops: {args.netlist}: {flops} flops, {len(unused)} unused (inputs tied, outputs open), "
          f"{flops - len(unused)} for the chains", file=sys.stderr)
    print(flops - len(unused))


if __name__ == "__main__":
    main()
