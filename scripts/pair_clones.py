#!/usr/bin/env python3
"""Replaces each flop copy of the clone step by its original, for the equivalence check.

A copy must have its original's cell function and every input but the scan data on the same
net, behind repeaters of the same parity or on the same loop around its own output, or on a net whose
logic cone computes the same function of the nets that both cones share; else exit 1.
"""

import argparse
import itertools
import re
import sys

from check_fanout import liberty_cells

CONE_DEPTH = 6
CONE_LEAVES = 12

OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
INSTANCE = re.compile(r"^[ \t]*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def function_of(master):
    return re.sub(r"_\d+$", "", master)


def is_repeater(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def parse_function(text):
    """A Liberty function as a tree: ("var", pin), ("const", 0/1), ("not", x), ("and"|"or"|"xor", x, y)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()+|*&^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise ValueError("function %r not read to its end" % text)
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def substitute(tree, nodes):
    """The tree with each variable replaced by its node; None if any node is None."""
    if tree[0] == "var":
        return nodes[tree[1]]
    if tree[0] == "const":
        return tree
    children = [substitute(child, nodes) for child in tree[1:]]
    if any(child is None for child in children):
        return None
    return (tree[0], *children)


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Netlist:
    def __init__(self, text, functions=None):
        self.text = text
        self.functions = functions
        self.cells = {}
        self.spans = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, connections = match.groups()
            pins = dict(PIN.findall(connections))
            self.cells[name] = (master, pins)
            self.spans[name] = match.span()
            for pin in OUTPUTS:
                if pin in pins and pins[pin]:
                    self.driver[pins[pin]] = (name, pin)

    def root(self, net):
        """The first net behind buffers and inverters, and the count of inversions mod 2."""
        parity = 0
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            if not is_repeater(master):
                break
            parity ^= master.startswith("sg13g2_inv_")
            net = pins["A"]
        return net, parity

    def gated_root(self, net):
        """root(), with a clock gate's output named by its inputs: the layout gives a gate whose
        registers stand on both sides of a macro row a copy, and the copy's clock is the same"""
        start, parity = self.root(net)
        if start in self.driver:
            name, _ = self.driver[start]
            master, pins = self.cells[name]
            if master.startswith("sg13g2_slgcp_"):
                start = ("gate",) + tuple(self.gated_root(pins.get(pin, "")) for pin in ("CLK", "GATE", "SCE"))
        return start, parity

    def gate_function(self, net):
        """(tree, input pins) of the single-output combinational cell that drives a net, or None."""
        if self.functions is None or net not in self.driver:
            return None
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        cell = self.functions.get(master)
        if cell is None or cell["flop"] or pin not in cell["function"]:
            return None
        outputs = [each for each, direction in cell["pins"].items() if direction == "output"]
        if len(outputs) != 1:
            return None
        return parse_function(cell["function"][pin]), pins

    def fan_in(self, net, depth):
        """Nets of a net's logic cone down to the given depth, the net itself included."""
        found = {net}
        if depth and self.gate_function(net):
            tree, pins = self.gate_function(net)
            for pin in variables(tree):
                found |= self.fan_in(pins.get(pin, ""), depth - 1)
        return found

    def cone(self, net, stops, depth, root=True):
        """A net's function as a tree over the stop nets, or None where the cone leaves them."""
        if not root and net in stops:
            constant = self.constant(net)
            return ("const", constant) if constant is not None else ("var", net)
        function = self.gate_function(net) if depth else None
        if function is None:
            constant = self.constant(net)
            return ("const", constant) if constant is not None else None
        tree, pins = function
        return substitute(tree, {pin: self.cone(pins.get(pin, ""), stops, depth - 1, False) for pin in variables(tree)})

    def same_function(self, net, other):
        """True where two nets' cones compute one function of the nets that both cones share."""
        if self.functions is None:
            return False
        shared = self.fan_in(net, CONE_DEPTH) & self.fan_in(other, CONE_DEPTH)
        first = self.cone(net, shared, CONE_DEPTH)
        second = self.cone(other, shared, CONE_DEPTH)
        if first is None or second is None:
            return False
        leaves = sorted(variables(first) | variables(second))
        if len(leaves) > CONE_LEAVES:
            return False
        for values in itertools.product((0, 1), repeat=len(leaves)):
            assignment = dict(zip(leaves, values))
            if evaluate(first, assignment) != evaluate(second, assignment):
                return False
        return True

    def constant(self, net):
        """1 or 0 for a net that a tie cell drives behind repeaters, else None."""
        start, parity = self.root(net)
        if start in self.driver:
            master = self.cells[self.driver[start][0]][0]
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                return int(master == "sg13g2_tiehi") ^ parity
        return None

    def loops_to(self, net, flop):
        """The parity of a path of repeaters from the flop's own output to net, or None."""
        start, parity = self.root(net)
        if start in self.driver and self.driver[start][0] == flop:
            return parity ^ (self.driver[start][1] == "Q_N")
        return None


def compare(netlist, original, copy):
    """Faults of a copy against its original; empty when it is exact."""
    master, pins = netlist.cells[original]
    copy_master, copy_pins = netlist.cells[copy]
    faults = []
    if function_of(master) != function_of(copy_master):
        faults.append("cell %s against %s" % (copy_master, master))
    for pin in sorted(set(pins) | set(copy_pins)):
        if pin in OUTPUTS or pin == "SCD":
            continue
        net, copy_net = pins.get(pin, ""), copy_pins.get(pin, "")
        if netlist.gated_root(net) == netlist.gated_root(copy_net):
            continue
        # tie cells are shared out by place, so a copy may take the same constant from another
        if netlist.constant(net) is not None and netlist.constant(net) == netlist.constant(copy_net):
            continue
        own = netlist.loops_to(net, original)
        if own is not None and own == netlist.loops_to(copy_net, copy):
            continue
        # timing repair may rebuild a copy's input logic in other cells
        if netlist.same_function(net, copy_net):
            continue
        faults.append("pin %s on %s against %s" % (pin, copy_net, net))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clones", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", help="cell functions, for inputs whose logic repair rebuilt")
    args = parser.parse_args()

    functions = liberty_cells(args.liberty) if args.liberty else None
    netlist = Netlist(open(args.netlist).read(), functions)
    removed = []
    assigns = []
    faults = 0
    for line in open(args.clones):
        fields = line.split()
        if not fields:
            continue
        original, copies = "\\" + fields[0], ["\\" + name for name in fields[3:]]
        if original not in netlist.cells:
            original = fields[0]
        if original not in netlist.cells:
            print("FAIL %s: no such flop in %s" % (fields[0], args.netlist))
            faults += 1
            continue
        _, pins = netlist.cells[original]
        for copy in copies:
            if copy not in netlist.cells:
                copy = copy.lstrip("\\")
            if copy not in netlist.cells:
                print("FAIL %s: no such copy" % copy)
                faults += 1
                continue
            found = compare(netlist, original, copy)
            for fault in found:
                print("FAIL %s: %s" % (copy.lstrip("\\"), fault))
            faults += len(found)
            for pin, net in netlist.cells[copy][1].items():
                if pin not in ("Q", "Q_N") or not net:
                    continue
                other = "Q_N" if pin == "Q" else "Q"
                if pins.get(pin):
                    assigns.append("  assign %s = %s ;" % (net, pins[pin]))
                elif pins.get(other):
                    assigns.append("  assign %s = ~%s ;" % (net, pins[other]))
                else:
                    print("FAIL %s: the original drives neither output" % copy.lstrip("\\"))
                    faults += 1
            removed.append(netlist.spans[copy])

    if faults:
        print("pair_clones: %d faults; no netlist written" % faults)
        return 1

    text = netlist.text
    pieces = []
    last = 0
    for start, end in sorted(removed):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(assigns) + "\n" + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    print("pair_clones: %d copies replaced by their originals in %s" % (len(removed), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
