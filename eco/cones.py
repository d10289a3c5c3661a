#!/usr/bin/env python3
"""Fan-in cones of the ECO's new and changed registers, as an edit list for the layout."""

import argparse
import re
import sys
from collections import defaultdict

GATE_NAME = re.compile(r"^_\d+_$")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    """Cells as name -> (master, {pin: net}), and the ports with their directions."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                # Bus pins list their bits from the highest down.
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"cones: no cells read from {path}")
    return cells, ports


def is_register(name, master, directions):
    return "$_" in name or master.startswith(("DFF", "SDF", "DHL", "DLL"))


class Netlist:
    def __init__(self, path, directions):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"cones: no LEF for {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"cones: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {name for name, (master, _) in self.cells.items() if is_register(name, master, directions)}
        self.directions = directions

    def is_leaf_cell(self, name):
        # Registers, macros and the cells that the RTL instantiates keep their names in
        # the layout; generated gates do not.
        return not GATE_NAME.match(name)

    def input_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT"]

    def data_inputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items()
                if self.directions[master][pin] != "OUTPUT" and pin not in ("CLK",)]

    def cone(self, start_nets):
        """Generated gates behind the nets, and the leaves where the cone stops."""
        gates = set()
        leaves = set()
        stack = list(start_nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "input":
                leaves.add(("port", net))
                continue
            if net not in self.driver:
                sys.exit(f"cones: net {net} has no driver")
            name, pin = self.driver[net]
            if self.is_leaf_cell(name):
                leaves.add(("pin", name, pin))
                continue
            if name in gates:
                continue
            gates.add(name)
            stack.extend(self.input_nets(name))
        return gates, leaves


def leaf_names(netlist, register, memo):
    """Names of the registers, instances and ports that a register's data inputs read."""
    result = set()
    for net in netlist.data_inputs(register):
        result |= net_leaves(netlist, net, memo)
    return result


def net_leaves(netlist, net, memo):
    if net in memo:
        return memo[net]
    order = []
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if netlist.ports.get(current) == "input":
            memo[current] = frozenset([current])
            stack.pop()
            continue
        name, _ = netlist.driver[current]
        if netlist.is_leaf_cell(name):
            memo[current] = frozenset([name])
            stack.pop()
            continue
        pending = [n for n in netlist.input_nets(name) if n not in memo]
        if pending:
            stack.extend(pending)
            if len(stack) > 10 * len(netlist.cells):
                sys.exit("cones: loop among generated gates")
            continue
        value = frozenset()
        for n in netlist.input_nets(name):
            value = value | memo[n]
        memo[current] = value
        stack.pop()
    return memo[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="patched netlist from synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scope", action="append", required=True,
                        help="instance prefix of a patched unit, whose registers are compared by the leaves they read")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    added = sorted(new.registers - old.registers)
    removed = sorted(old.registers - new.registers)
    if removed:
        sys.exit(f"cones: registers of the release are gone: {removed[:10]}")
    if not added:
        sys.exit("cones: the patched netlist has no new register")

    # Changed registers
    # A register changes when it reads a new register, or when it reads another set
    # of registers and ports than in the release.
    old_memo = {}
    new_memo = {}
    added_set = set(added)
    changed = []
    # Outside the patched units the sets may differ where synthesis simplified a
    # cone another way; the equivalence proof of the ECO netlist covers those.
    for register in sorted(new.registers - added_set):
        now = leaf_names(new, register, new_memo)
        if now & added_set:
            changed.append(register)
        elif register.startswith(tuple(args.scope)) and now != leaf_names(old, register, old_memo):
            changed.append(register)
    for port, direction in new.ports.items():
        if direction == "output" and port in new.driver:
            if net_leaves(new, port, new_memo) & added_set:
                sys.exit(f"cones: output port {port} reads a new register; not handled")

    # Cones
    targets = added + changed
    start = []
    for register in targets:
        start.extend(new.data_inputs(register))
    gates, leaves = new.cone(start)
    leaves = {leaf for leaf in leaves if not (leaf[0] == "pin" and leaf[1] in added_set)}

    with open(args.output, "w") as out:
        out.write("# Edit list written by eco/cones.py: fan-in cones of the new and changed registers\n")
        # Clock counterpart
        # Inferred clock gates are numbered anew by each synthesis, so the clock is
        # named by a release register that shares the new register's clock net.
        for register in added:
            master, pins = new.cells[register]
            clock = pins["CLK"]
            prefix = register.rsplit("/", 1)[0] + "/"
            siblings = sorted(name for name, pin in new.loads[clock]
                              if pin == "CLK" and name in old.registers)
            if not siblings:
                sys.exit(f"cones: no release register shares the clock of {register}")
            siblings.sort(key=lambda name: not name.startswith(prefix))
            source = f"sibling {{{siblings[0]}}}"
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items() if pin != "CLK")
            out.write(f"register {{{register}}} {master} {{{connections}}} {{{source}}}\n")
        for register in changed:
            master, pins = new.cells[register]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items()
                                   if directions[master][pin] != "OUTPUT" and pin != "CLK")
            out.write(f"change {{{register}}} {{{connections}}}\n")
        for gate in sorted(gates, key=lambda name: int(name.strip("_"))):
            master, pins = new.cells[gate]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
            out.write(f"cell {{{gate}}} {master} {{{connections}}}\n")
        for leaf in sorted(leaves):
            if leaf[0] == "port":
                out.write(f"leaf {{{leaf[1]}}} port {{{leaf[1]}}}\n")
            else:
                master, pins = new.cells[leaf[1]]
                out.write(f"leaf {{{pins[leaf[2]]}}} pin {{{leaf[1]}}} {leaf[2]}\n")

    print(f"cones: {len(added)} new registers, {len(changed)} changed, {len(gates)} gates, {len(leaves)} leaves")
    for register in added:
        print(f"cones: new {register}")
    for register in changed:
        print(f"cones: changed {register}")


if __name__ == "__main__":
    main()
