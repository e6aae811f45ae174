#!/usr/bin/env python3
"""Replaces each flop copy of the clone step by its original, for the equivalence check.

A copy must have its original's cell function and every input but the scan data on the same
net, behind repeaters of the same parity or on the same loop around its own output; else exit 1.
"""

import argparse
import re
import sys

OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
INSTANCE = re.compile(r"^[ \t]*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def function_of(master):
    return re.sub(r"_\d+$", "", master)


def is_repeater(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


class Netlist:
    def __init__(self, text):
        self.text = text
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
        faults.append("pin %s on %s against %s" % (pin, copy_net, net))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clones", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(open(args.netlist).read())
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
