#!/usr/bin/env python3
"""Placed cells of one or more DEF layouts, counted by class."""

import argparse
import os
import re
import sys

CELL_PREFIX = "sg13g2_"

CLASSES = [
    ("logic", ["flops", "clock gates", "rebuilt by repair", "other logic"]),
    ("repair buffers", ["rebuffer", "split", "load_slew", "max_cap", "fanout", "wire", "gain",
                        "planned tree", "port buffers", "synthesis buffers", "other buffers"]),
    ("clock tree", ["tree buffers", "sram branch", "repeaters on clock nets"]),
    ("hold cells", ["hold buffers", "hold delay cells", "other delay cells"]),
    ("antenna diodes", ["antenna diodes"]),
    ("tie cells", ["tie high", "tie low"]),
    ("clones", ["flop copies", "clone inverters", "gate copies"]),
    ("spares", ["flip-flops", "clock gates", "logic", "buffer and delay", "antenna diodes", "tie cells"]),
]
EXCLUDED = ["fill and decap", "taps", "macros"]

REPAIR_PREFIXES = ("rebuffer", "split", "load_slew", "max_cap", "fanout", "wire", "gain")
PLANNED_TREE = re.compile(r"_tree_\d+(_\d+)?$")
PORT_BUFFER = re.compile(r"(_buffer\d*|^input\d+|^output\d+)$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
CLONE_INVERTER = re.compile(r"_(Q|Q_N)_\d+_inverter(_\d+)?$")
GATE_COPY = re.compile(r"_(north|south|east)(_\d+)?$")
SPARE_PREFIX = "spare_"
REPEATER_OUTPUTS = ("X", "Y")


class LayoutError(Exception):
    pass


def section(text, name, path):
    """Statements of a DEF section and the count that its header declares."""
    found = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not found:
        raise LayoutError("%s: no complete %s section" % (path, name))
    declared = int(found.group(1))
    statements = [part.strip() for part in found.group(2).split(";")]
    statements = [part for part in statements if part]
    if len(statements) != declared:
        raise LayoutError("%s: %s declares %d entries, %d found" % (path, name, declared, len(statements)))
    return statements


def read_layout(path):
    """{instance: master}, the instances that are not placed, and the set of clock nets' drivers."""
    try:
        with open(path) as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LayoutError("%s: %s" % (path, error))
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        raise LayoutError("%s: not a DEF layout (no DESIGN statement)" % path)

    masters = {}
    unplaced = []
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise LayoutError("%s: unreadable component '%s'" % (path, statement[:80]))
        name, master = words[1], words[2]
        masters[name] = master
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)\b", statement):
            unplaced.append(name)

    # a repeater whose output net is a clock net belongs to the tree, whatever its name
    clock_drivers = set()
    for statement in section(text, "NETS", path):
        if not statement.startswith("-"):
            raise LayoutError("%s: unreadable net '%s'" % (path, statement[:80]))
        head = re.split(r"\s\+\s", statement, maxsplit=1)
        if len(head) < 2 or not re.search(r"\+\s*USE\s+CLOCK\b", statement):
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
            if pin in REPEATER_OUTPUTS and is_repeater(masters.get(inst, "")):
                clock_drivers.add(inst)
    return masters, unplaced, clock_drivers


def is_repeater(master):
    return re.match(CELL_PREFIX + r"(buf|inv)_\d+$", master) is not None or is_delay(master)


def is_delay(master):
    return master.startswith(CELL_PREFIX + "dlygate")


def spare_kind(master):
    cell = master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master
    if "df" in cell:
        return "flip-flops"
    if "gcp" in cell:
        return "clock gates"
    if cell.startswith("antenna"):
        return "antenna diodes"
    if cell in ("tiehi", "tielo"):
        return "tie cells"
    if re.match(r"(buf_\d+|dlygate)", cell):
        return "buffer and delay"
    return "logic"


def classify(name, master, clock_drivers):
    """(class, kind) of one instance; class None for cells that are not counted."""
    plain = name.replace("\\", "")
    if plain.startswith(SPARE_PREFIX):
        return "spares", spare_kind(master)
    if not master.startswith(CELL_PREFIX):
        return None, "macros"
    cell = master[len(CELL_PREFIX):]
    if cell.startswith(("fill", "decap")):
        return None, "fill and decap"
    if "tap" in cell:
        return None, "taps"
    if cell.startswith("antenna"):
        return "antenna diodes", "antenna diodes"
    if cell in ("tiehi", "tielo"):
        return "tie cells", "tie high" if cell == "tiehi" else "tie low"
    if plain.startswith("clkbuf"):
        return "clock tree", "tree buffers"
    if plain.startswith("clk_"):
        return "clock tree", "sram branch"
    if name in clock_drivers:
        return "clock tree", "repeaters on clock nets"
    if plain.startswith("hold"):
        return "hold cells", "hold delay cells" if is_delay(master) else "hold buffers"
    if CLONE_INVERTER.search(plain):
        return "clones", "clone inverters"
    if "_clone" in plain:
        return "clones", "flop copies" if "df" in cell else "gate copies"
    if plain.startswith("clone"):
        return "clones", "gate copies"
    if cell == "slgcp_1" and GATE_COPY.search(plain):
        return "clones", "gate copies"
    for prefix in REPAIR_PREFIXES:
        if plain.startswith(prefix):
            return "repair buffers", prefix
    if is_repeater(master) and PLANNED_TREE.search(plain):
        return "repair buffers", "planned tree"
    if is_repeater(master) and PORT_BUFFER.search(plain):
        return "repair buffers", "port buffers"
    if is_delay(master):
        return "hold cells", "other delay cells"
    if re.match(r"buf_\d+$", cell):
        return "repair buffers", "synthesis buffers" if SYNTHESIS_NAME.match(plain) else "other buffers"
    if "df" in cell:
        return "logic", "flops"
    if "gcp" in cell:
        return "logic", "clock gates"
    if plain.startswith("remap"):
        return "logic", "rebuilt by repair"
    return "logic", "other logic"


def count_layout(path):
    masters, unplaced, clock_drivers = read_layout(path)
    counts = {}
    for name, master in masters.items():
        group, kind = classify(name, master, clock_drivers)
        counts[(group, kind)] = counts.get((group, kind), 0) + 1
    return counts, unplaced


def report(columns):
    """Text table: a row for each class and kind, a column for each layout."""
    names = [name for name, _ in columns]
    widths = [max(10, len(name) + 2) for name in names]
    lines = ["%-28s" % "class" + "".join("%*s" % (width, name) for width, name in zip(widths, names))]

    def row(label, values):
        lines.append("%-28s" % label + "".join("%*d" % (width, value) for width, value in zip(widths, values)))

    totals = [0] * len(columns)
    for group, kinds in CLASSES:
        values = [sum(counts.get((group, kind), 0) for kind in kinds) for _, (counts, _) in columns]
        totals = [total + value for total, value in zip(totals, values)]
        row(group, values)
        if len(kinds) > 1:
            for kind in kinds:
                kind_values = [counts.get((group, kind), 0) for _, (counts, _) in columns]
                if any(kind_values):
                    row("  " + kind, kind_values)
    row("placed cells", totals)
    lines.append("")
    lines.append("not counted")
    for kind in EXCLUDED:
        row("  " + kind, [counts.get((None, kind), 0) for _, (counts, _) in columns])
    unplaced = [len(missing) for _, (_, missing) in columns]
    if any(unplaced):
        row("  not placed (counted above)", unplaced)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layouts", action="append", required=True,
                        help="DEF layout; repeat for a column a layout")
    arguments = parser.parse_args()

    columns = []
    failed = False
    for path in arguments.layouts:
        try:
            columns.append((os.path.splitext(os.path.basename(path))[0], count_layout(path)))
        except LayoutError as error:
            print("FAIL %s" % error)
            failed = True
    if failed:
        return 1
    print(report(columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
