#!/usr/bin/env python3
"""Cells, registers and area of each unit, from the cell usage report of the synthesis that keeps
the units as modules of their own."""

import argparse
import fnmatch
import re
import sys

# unit of each kept module, by its path of module names from the top. A path that no pattern
# matches, or that two units match, stops the script, so a module added to the RTL must get a
# row here before the table is written.
UNITS = {
    "lanes": ["*/minv_mul_tree"],
    "group renormalizers": [
        "*/minv_mul_tree/minv_renorm",
        "*/minv_mul_tree/minv_renorm/*",
        "*/minv_mul_tree/minv_round_unit",
        "*/minv_mul_tree/minv_round_unit/*",
    ],
    "Booth multipliers": ["*/minv_mul_tree/minv_booth_mul"],
    "packer": ["*/minv_packer", "*/minv_packer/*"],
    "operand muxes": ["*/minv_operand_mux"],
    "input normalizer": ["*/minv_operand_mux/minv_input_norm"],
    "reciprocal": ["*/minv_recip"],
    "store": ["*/minv_store"],
    "datapath control": ["minv/minv_datapath"],
    "input banks": ["minv/minv_in_banks", "minv/minv_in_banks/minv_ram_in"],
    "output banks": ["minv/minv_out_banks", "minv/minv_out_banks/minv_ram_out"],
    "stream input": ["minv/minv_stream_in"],
    "sequencer": ["minv/minv_sequencer"],
    "read port": ["minv/minv_read_port"],
    "BIST": ["minv/minv_bist"],
    "status": ["minv/minv_status"],
    "reset synchronizer": ["minv/minv_reset_sync"],
    "top level": ["minv"],
}

# Modules that the synthesis with kept borders flattens into their parents: the aligners, the
# clock gate and the memory wrappers, which are small parts of the units around them.
FLATTENED = {"minv_align", "minv_clock_gate", "minv_ram_in", "minv_ram_out"}

# Modules that keep their borders when the rest is optimised across them. Without registers of
# their own, the multipliers would otherwise merge into the lanes.
BORDERED = {"minv_booth_mul"}

MACRO_UNIT = "SRAM macros"
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")

SECTION = re.compile(r"^=== (.+) ===$")
PORTS = re.compile(r"^\s*\d+\s+-\s+port(s| bits)$")
TOTAL = re.compile(r"^\s*(\d+)\s+(\d+\.\d+)\s+cells$")
CELL = re.compile(r"^\s*(\d+)\s+(\d+\.\d+)\s+(\S+)$")
SUBMODULES = re.compile(r"^\s*(\d+)\s+-\s+submodules$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s+(\S+)$")
CHIP_AREA = re.compile(r"^\s*Chip area for (top )?module '\\?(.+)': (\d+\.\d+)$")
SEQUENTIAL = re.compile(r"^\s*of which used for sequential elements: (\d+\.\d+) \(")
VARIANT = re.compile(r"^(\w+?)(__[0-9a-f]+)?(\$\w+)*$")
MODULE = re.compile(r"^\s*module\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)

AREA_TOLERANCE = 0.01


class ReportError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.submodules = {}
        self.total = None
        self.chip_area = None
        self.sequential_area = None


def parse_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    modules = {}
    hierarchy = None
    top = None
    current = None
    in_submodules = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        match = SECTION.match(line)
        if match:
            current = Module(match.group(1))
            if current.name == "design hierarchy":
                if hierarchy is not None:
                    raise ReportError(f"{where}: second design hierarchy section")
                hierarchy = current
            elif current.name in modules:
                raise ReportError(f"{where}: module {current.name} reported twice")
            else:
                modules[current.name] = current
            in_submodules = False
            continue
        if current is None:
            raise ReportError(f"{where}: text before the first module: {line.strip()}")
        if PORTS.match(line):
            continue
        match = SUBMODULES.match(line)
        if match:
            in_submodules = True
            continue
        match = TOTAL.match(line)
        if match:
            current.total = (int(match.group(1)), float(match.group(2)))
            continue
        match = CHIP_AREA.match(line)
        if match:
            if current is hierarchy:
                top = match.group(2)
            elif match.group(2) != current.name:
                raise ReportError(f"{where}: area line names {match.group(2)} inside {current.name}")
            current.chip_area = float(match.group(3))
            in_submodules = False
            continue
        match = SEQUENTIAL.match(line)
        if match:
            current.sequential_area = float(match.group(1))
            continue
        match = SUBMODULE.match(line)
        if match and in_submodules:
            current.submodules[match.group(2)] = int(match.group(1))
            continue
        match = CELL.match(line)
        if match and not in_submodules:
            name = match.group(3)
            if name in current.cells:
                raise ReportError(f"{where}: cell {name} listed twice in {current.name}")
            current.cells[name] = (int(match.group(1)), float(match.group(2)))
            continue
        raise ReportError(f"{where}: unexpected line: {line.strip()}")

    if not modules:
        raise ReportError(f"{path}: no module sections")
    for module in list(modules.values()) + ([hierarchy] if hierarchy else []):
        check_module(path, module)
    return modules, hierarchy, top


def check_module(path, module):
    if module.chip_area is None:
        raise ReportError(f"{path}: module {module.name} has no area line")
    count = sum(number for number, _ in module.cells.values())
    area = sum(area for _, area in module.cells.values())
    if module.total is not None and module.total[0] != count:
        raise ReportError(f"{path}: module {module.name} lists {count} cells against {module.total[0]}")
    if abs(area - module.chip_area) > AREA_TOLERANCE * max(1, len(module.cells)):
        raise ReportError(f"{path}: module {module.name} lists {area:.3f} um2 against {module.chip_area:.3f}")
    registers = sum(area for name, (_, area) in module.cells.items() if REGISTER_CELL.match(name))
    if module.sequential_area is not None and abs(registers - module.sequential_area) > AREA_TOLERANCE * max(1, len(module.cells)):
        raise ReportError(
            f"{path}: module {module.name} has {registers:.3f} um2 of registers by cell name against "
            f"{module.sequential_area:.3f} reported as sequential")


def base_name(name):
    match = VARIANT.match(name)
    if not match:
        raise ReportError(f"module name {name} is not a plain or variant name")
    return match.group(1)


def unit_of(path):
    units = [unit for unit, patterns in UNITS.items() if any(fnmatch.fnmatchcase(path, pattern) for pattern in patterns)]
    if not units:
        raise ReportError(f"module path {path} has no unit; add it to UNITS in {sys.argv[0]}")
    if len(units) > 1:
        raise ReportError(f"module path {path} matches several units: {', '.join(units)}")
    return units[0]


def breakdown(path):
    modules, hierarchy, top = parse_report(path)
    if hierarchy is None or top is None:
        raise ReportError(f"{path}: no design hierarchy section naming the top, so not a report by module")
    if top not in modules:
        raise ReportError(f"{path}: top module {top} has no section")

    rows = {unit: [0, 0, 0.0] for unit in list(UNITS) + [MACRO_UNIT]}
    reached = set()

    def visit(name, module_path, places, depth):
        if depth > 32:
            raise ReportError(f"{path}: hierarchy deeper than 32 levels at {module_path}")
        module = modules[name]
        reached.add(name)
        unit = unit_of(module_path)
        for cell, (number, area) in module.cells.items():
            row = rows[MACRO_UNIT if MACRO_CELL.match(cell) else unit]
            row[0] += places * number
            row[2] += places * area
            if REGISTER_CELL.match(cell):
                row[1] += places * number
        for child, number in module.submodules.items():
            if child not in modules:
                raise ReportError(f"{path}: module {name} holds {child}, which has no section")
            visit(child, f"{module_path}/{base_name(child)}", places * number, depth + 1)

    visit(top, base_name(top), 1, 0)

    unreached = sorted(set(modules) - reached)
    if unreached:
        raise ReportError(f"{path}: modules outside the hierarchy of {top}: {', '.join(unreached)}")

    cells, _, area = totals(rows)
    if hierarchy.total is None or hierarchy.total[0] != cells:
        raise ReportError(f"{path}: units add up to {cells} cells, the hierarchy to {hierarchy.total}")
    if abs(hierarchy.chip_area - area) > 1.0:
        raise ReportError(f"{path}: units add up to {area:.3f} um2, the hierarchy to {hierarchy.chip_area:.3f}")
    return rows


def totals(rows):
    return [sum(row[index] for row in rows.values()) for index in range(3)]


def print_table(rows, flat_rows):
    width = max(len(unit) for unit in rows) + 2
    rule = f"{'=' * width}  {'=' * 7}  {'=' * 9}  {'=' * 12}"
    print(rule)
    print(f"{'unit':<{width}}  {'cells':>7}  {'registers':>9}  {'area (um2)':>12}")
    print(rule)
    for unit, (cells, registers, area) in rows.items():
        if cells:
            print(f"{unit:<{width}}  {cells:>7}  {registers:>9}  {area:>12.1f}")
    cells, registers, area = totals(rows)
    macro_cells, _, macro_area = rows[MACRO_UNIT]
    print(f"{'standard cells':<{width}}  {cells - macro_cells:>7}  {registers:>9}  {area - macro_area:>12.1f}")
    print(f"{'total':<{width}}  {cells:>7}  {registers:>9}  {area:>12.1f}")
    print(rule)

    absent = [unit for unit, row in rows.items() if not row[0]]
    if absent:
        print(f"\nunits without cells: {', '.join(absent)}")

    if flat_rows is not None:
        flat_cells, flat_registers, flat_area = totals(flat_rows)
        flat_macro_area = flat_rows[MACRO_UNIT][2]
        print(f"\nflat synthesis: {flat_cells} cells, {flat_registers} registers, {flat_area:.1f} um2")
        print(f"against flat: {cells - flat_cells:+d} cells ({100.0 * (cells - flat_cells) / flat_cells:+.1f}%), "
              f"{registers - flat_registers:+d} registers, "
              f"{(area - macro_area) - (flat_area - flat_macro_area):+.1f} um2 of standard cells "
              f"({100.0 * ((area - macro_area) / (flat_area - flat_macro_area) - 1):+.1f}%)")


def flat_totals(path):
    modules, hierarchy, _ = parse_report(path)
    if len(modules) != 1 or hierarchy is not None:
        raise ReportError(f"{path}: a flat report holds exactly one module")
    module = next(iter(modules.values()))
    if module.submodules:
        raise ReportError(f"{path}: a flat report holds no submodules")
    rows = {"flat": [0, 0, 0.0], MACRO_UNIT: [0, 0, 0.0]}
    for cell, (number, area) in module.cells.items():
        row = rows[MACRO_UNIT if MACRO_CELL.match(cell) else "flat"]
        row[0] += number
        row[2] += area
        if REGISTER_CELL.match(cell):
            row[1] += number
    return rows


def kept_modules(rtl_files, across):
    names = []
    for path in rtl_files:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}")
        names.extend(MODULE.findall(text))
    kept = sorted(set(names) & BORDERED if across else set(names) - FLATTENED)
    if not kept:
        raise ReportError("the RTL files define none of the modules to keep")
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    modules = commands.add_parser("modules", help="print the modules that synthesis keeps")
    modules.add_argument("--across", action="store_true", help="only those that keep their borders when the rest is optimised across")
    modules.add_argument("rtl", nargs="+")
    table = commands.add_parser("table", help="print the table of units")
    table.add_argument("report", help="cell usage report by module")
    table.add_argument("--flat", help="cell usage report of the flat synthesis, for the difference")
    arguments = parser.parse_args()

    try:
        if arguments.command == "modules":
            print("\n".join(kept_modules(arguments.rtl, arguments.across)))
        else:
            rows = breakdown(arguments.report)
            flat_rows = flat_totals(arguments.flat) if arguments.flat else None
            print_table(rows, flat_rows)
    except ReportError as error:
        print(f"unit_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
