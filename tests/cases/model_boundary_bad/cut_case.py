#!/usr/bin/env python3
"""Cuts a few ports out of the slow timing model and the routed boundary that the views session wrote
beside it, and puts the clock uncertainty into two arcs of the cut model: the setup arc of
s_axis_tdata[1] and the hold arc of s_axis_tvalid."""

import argparse
import re

PORTS = ["clk", "rst_n", "scan_en", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready",
         "s_axis_tdata[0]", "s_axis_tdata[1]", "eq_addr[0]", "eq_rdata[0]"]
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []
        self.tail = "}"

    def kind(self):
        return re.match(r"\s*(\w+)", self.head).group(1)

    def name(self):
        match = re.search(r'\(\s*"?([^")]*)"?\s*\)', self.head)
        return match.group(1) if match else ""

    def lines(self):
        out = [self.head]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        out.append(self.tail)
        return out


def parse(lines):
    root = Group("")
    stack = [root]
    for line in lines:
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            if len(stack) == 1:
                raise SystemExit("cut_case: unbalanced '}' in the model")
            stack.pop().tail = line
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise SystemExit("cut_case: the model ends inside a group")
    return root


def groups(group, kind=None):
    return [item for item in group.items if isinstance(item, Group) and (kind is None or item.kind() == kind)]


def shift(group, delta):
    for table in groups(group):
        if table.kind() in ("rise_constraint", "fall_constraint"):
            table.items = [re.sub(r"-?\d+\.\d+", lambda number: "%.5f" % (float(number.group()) + delta), item)
                           if "values" in item or item.strip().startswith('"') else item
                           for item in table.items]


def spoil(pin, timing_type, delta):
    found = [timing for timing in groups(pin, "timing")
             if any(isinstance(item, str) and re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, item)
                    for item in timing.items)]
    if len(found) != 1:
        raise SystemExit("cut_case: %s has %d %s arcs" % (pin.name(), len(found), timing_type))
    shift(found[0], delta)


def templates_of(group):
    used = set()
    for item in group.items:
        if isinstance(item, Group):
            if item.kind() in TABLES:
                used.add(item.name())
            used |= templates_of(item)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="slow timing model of the views")
    parser.add_argument("--routed", required=True, help="routed boundary of the same views session")
    parser.add_argument("--setup-shift", type=float, default=0.25)
    parser.add_argument("--hold-shift", type=float, default=0.05)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.model) as model:
        root = parse(model.read().splitlines())
    library = groups(root, "library")[0]
    cell = groups(library, "cell")[0]

    # kept pins, and buses cut to their kept bits
    kept = []
    widths = {}
    for item in cell.items:
        if not isinstance(item, Group):
            kept.append(item)
        elif item.kind() == "pg_pin" or (item.kind() == "pin" and item.name() in PORTS):
            kept.append(item)
        elif item.kind() == "bus":
            bits = [pin for pin in groups(item, "pin") if pin.name() in PORTS]
            if bits:
                item.items = [line for line in item.items if not isinstance(line, Group)] + bits
                widths[item.name()] = len(bits)
                kept.append(item)
    cell.items = kept
    pins = {pin.name(): pin for group in groups(cell) for pin in [group] + groups(group, "pin")}
    missing = [port for port in PORTS if port not in pins]
    if missing:
        raise SystemExit("cut_case: the model has no pin %s" % ", ".join(missing))

    spoil(pins["s_axis_tdata[1]"], "setup_rising", arguments.setup_shift)
    spoil(pins["s_axis_tvalid"], "hold_rising", arguments.hold_shift)

    # library header, the templates that the kept tables use, and the types of the kept buses
    used = templates_of(cell)
    items = []
    for item in library.items:
        if not isinstance(item, Group):
            if not item.strip().startswith("/*"):
                items.append(item)
        elif item.kind() == "lu_table_template":
            if item.name() in used:
                items.append(item)
        elif item.kind() == "type":
            if item.name() in widths:
                width = widths[item.name()]
                item.items = [re.sub(r"(bit_width\s*:\s*)\d+", r"\g<1>%d" % width,
                              re.sub(r"(bit_from\s*:\s*)\d+", r"\g<1>%d" % (width - 1), line))
                              for line in item.items]
                items.append(item)
        else:
            items.append(item)
    library.items = items

    with open("%s/minv_slow.lib" % arguments.out, "w") as out:
        out.write("/* written by cut_case.py from %s: setup of s_axis_tdata[1] %+.3f ns, hold of s_axis_tvalid "
                  "%+.3f ns */\n" % (arguments.model, arguments.setup_shift, arguments.hold_shift))
        out.write("\n".join(library.lines()) + "\n")

    with open(arguments.routed) as routed, open("%s/views_boundary_slow.tsv" % arguments.out, "w") as out:
        out.write(routed.readline())
        for line in routed:
            if line.split("\t")[0] in PORTS:
                out.write(line)


if __name__ == "__main__":
    main()
