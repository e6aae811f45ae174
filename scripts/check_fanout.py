#!/usr/bin/env python3
"""Loads of every datapath flop after the clone step and once routed, counted through buffers and inverters."""

import argparse
import re
import sys

LIMIT = 24

# the datapath's flops, and the bank read register that feeds it
DATAPATH = re.compile(r"u_datapath\.|u_input_banks\.g_bank\[\d+\]\.brr_q\[")


def liberty_cells(path):
    """{cell: {"pins": {pin: direction}, "function": {pin: text}, "flop": bool}} of a Liberty file."""
    cells = {}
    stack = []
    cell = None
    pin = None
    with open(path) as text:
        for line in text:
            line = line.split("/*")[0].strip()
            group = re.match(r"(\w+)\s*\((.*)\)\s*\{", line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = {"pins": {}, "function": {}, "flop": False}
                    cells[name] = cell
                elif kind == "pin" and cell is not None:
                    pin = name
                elif kind in ("ff", "latch") and cell is not None:
                    cell["flop"] = cell["flop"] or kind == "ff"
                if line.endswith("}"):
                    stack.pop()
                continue
            attribute = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and stack and stack[-1] == "pin" and cell is not None:
                key, value = attribute.groups()
                if key == "direction":
                    cell["pins"][pin] = value.strip()
                else:
                    cell["function"][pin] = value.strip()
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


def lef_pins(path):
    """{macro: {pin base name: direction}} of a LEF file."""
    macros = {}
    macro = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro is not None and pin:
                macro[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and pin == words[1]:
                pin = None
    return macros


def repeater_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell of that function, else None."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["flop"]:
        return None
    function = cell["function"].get(outputs[0], "").replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], "!(" + inputs[0] + ")", inputs[0] + "'"):
        return "inverter"
    return None


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [name for part in split_top(expression[1:-1]) for name in net_names(part)]
    if re.match(r"^\d*'[bhd]", expression) or expression == "":
        return [None]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    return [re.sub(r"\s+", "", expression)]


def split_top(text):
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path):
    """Ports, assigns and instances of a flat structural Verilog module."""
    with open(path) as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    ports = {}
    vectors = set()
    aliases = []
    instances = []
    for statement in statements(source):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            declaration = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            direction, msb, lsb, names = declaration.groups()
            for name in split_top(names):
                name = name.strip().lstrip("\\").strip()
                if msb is None:
                    ports[name] = direction
                else:
                    vectors.add(name)
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports["%s[%d]" % (name, bit)] = direction
        elif words[0] == "assign":
            left, right = (net_names(side) for side in words[1].split("=", 1))
            if len(left) != 1 or len(right) != 1 or left[0] in vectors:
                raise ValueError("unparsed assignment: %s" % statement[:120])
            aliases.append((left[0], right[0]))
        elif words[0] in ("module", "endmodule", "wire", "supply0", "supply1"):
            continue
        else:
            found = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise ValueError("unparsed statement: %s" % statement[:120])
            master, name, body = found.groups()
            connections = []
            for part in split_top(body):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, re.S)
                if not pin:
                    raise ValueError("unparsed connection of %s: %s" % (name, part[:80]))
                nets = net_names(pin.group(2))
                width = len(nets)
                for position, net in enumerate(nets):
                    bit = pin.group(1) if width == 1 else "%s[%d]" % (pin.group(1), width - 1 - position)
                    connections.append((pin.group(1), bit, net))
            instances.append((master, name.lstrip("\\"), connections))
    return ports, aliases, instances


def statements(source):
    """Statements ended by ';', with 'endmodule' on its own."""
    for chunk in re.split(r";|\bendmodule\b", source):
        if chunk.strip():
            yield chunk


class Netlist:
    def __init__(self, path, cells, macros):
        ports, aliases, instances = read_netlist(path)
        self.root = {}
        for left, right in aliases:
            if left and right:
                self.root[self.find(left)] = self.find(right)
        self.loads = {}
        self.flops = []
        self.repeater_output = {}
        for master, name, connections in instances:
            if master in cells:
                directions = cells[master]["pins"]
            elif master in macros:
                directions = macros[master]
            else:
                raise ValueError("no view of %s (instance %s)" % (master, name))
            kind = repeater_kind(cells[master]) if master in cells else None
            outputs = []
            for pin, bit, net in connections:
                if net is None:
                    continue
                direction = directions.get(pin)
                if direction is None:
                    raise ValueError("%s has no pin %s" % (master, pin))
                net = self.find(net)
                if direction == "input":
                    self.loads.setdefault(net, []).append((name, bit))
                elif direction == "output":
                    outputs.append(net)
            if kind:
                self.repeater_output[name] = (outputs[0] if outputs else None, kind)
            if master in cells and cells[master]["flop"]:
                self.flops.append((name, outputs))
        for port, direction in ports.items():
            if direction == "output":
                self.loads.setdefault(self.find(port), []).append(("port", port))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def leaf_loads(self, net, seen):
        leaves = []
        for instance, pin in self.loads.get(net, []):
            repeater = self.repeater_output.get(instance)
            if repeater and repeater[0] and repeater[0] not in seen:
                seen.add(repeater[0])
                leaves.extend(self.leaf_loads(repeater[0], seen))
            elif not repeater:
                leaves.append((instance, pin))
        return leaves


def datapath_loads(netlist):
    """{flop: loads} of the datapath flops of a netlist."""
    counted = {}
    for name, outputs in netlist.flops:
        if not DATAPATH.match(name):
            continue
        seen = set(outputs)
        counted[name] = len([leaf for net in outputs for leaf in netlist.leaf_loads(net, seen)])
    return counted


def worst_first(counted):
    return sorted(counted.items(), key=lambda entry: (-entry[1], entry[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the netlist of the clone step")
    parser.add_argument("--routed", help="the routed netlist, held to the same limit")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty")
    parser.add_argument("--lef", action="append", default=[], help="LEF of each macro")
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    if not any(repeater_kind(cell) for cell in cells.values()):
        sys.exit("FAIL no buffer or inverter found in %s" % arguments.liberty)
    macros = {}
    for path in arguments.lef:
        macros.update(lef_pins(path))
    paths = [arguments.netlist] + ([arguments.routed] if arguments.routed else [])
    counts = []
    for path in paths:
        try:
            counted = datapath_loads(Netlist(path, cells, macros))
        except (ValueError, OSError) as error:
            sys.exit("FAIL %s" % error)
        if not counted:
            sys.exit("FAIL no datapath flop found in %s" % path)
        counts.append(counted)

    status = 0
    placed = counts[0]
    print("%s: %d datapath flops, limit %d loads through buffers and inverters" % (paths[0], len(placed), LIMIT))
    print("%-6s %s" % ("loads", "flop"))
    for name, loads in worst_first(placed)[:arguments.worst]:
        print("%-6d %s" % (loads, name))
    over = [name for name, loads in placed.items() if loads > LIMIT]
    if over:
        print("FAIL %d datapath flops drive more than %d loads" % (len(over), LIMIT))
        status = 1
    else:
        print("PASS worst datapath flop drives %d loads" % max(placed.values()))

    if arguments.routed:
        routed = counts[1]
        print()
        print("%s: %d datapath flops, against the clone step's loads" % (paths[1], len(routed)))
        print("%-6s %-6s %s" % ("loads", "placed", "flop"))
        for name, loads in worst_first(routed)[:arguments.worst]:
            print("%-6d %-6s %s" % (loads, placed.get(name, "-"), name))
        grown = [loads - placed[name] for name, loads in routed.items() if loads > placed.get(name, loads)]
        if grown:
            print("%d datapath flops gained loads after the clone step, up to %d" % (len(grown), max(grown)))
        over = [(name, loads) for name, loads in worst_first(routed) if loads > LIMIT]
        for name, loads in over:
            print("FAIL %s drives %d loads in the routed netlist, %s after the clone step"
                  % (name, loads, placed.get(name, "none")))
        if over:
            print("FAIL %d datapath flops of the routed netlist drive more than %d loads" % (len(over), LIMIT))
            status = 1
        else:
            print("PASS worst datapath flop of the routed netlist drives %d loads" % max(routed.values()))
    return status


if __name__ == "__main__":
    sys.exit(main())
