#!/usr/bin/env python3
"""Holds the spare modules of a base layout to their cells, ties, places and reach."""

import argparse
import math
import re
import sys

# role: master and tied-low inputs
ROLES = {
    "flop0": ("sg13g2_sdfrbp_1", ""), "flop1": ("sg13g2_sdfrbp_1", ""), "gate": ("sg13g2_slgcp_1", ""),
    "nand0": ("sg13g2_nand2_2", "A B"), "nand1": ("sg13g2_nand2_2", "A B"), "nor0": ("sg13g2_nor2_2", "A B"),
    "nor1": ("sg13g2_nor2_2", "A B"), "inv0": ("sg13g2_inv_2", "A"), "inv1": ("sg13g2_inv_2", "A"),
    "mux": ("sg13g2_mux2_2", "A0 A1 S"), "aoi": ("sg13g2_a21oi_2", "A1 A2 B1"), "and": ("sg13g2_and2_2", "A B"),
    "xor": ("sg13g2_xor2_1", "A B"), "oai": ("sg13g2_o21ai_1", "A1 A2 B1"), "buf": ("sg13g2_buf_4", "A"),
    "delay": ("sg13g2_dlygate4sd2_1", "A"), "diode0": ("sg13g2_antennanp", ""), "diode1": ("sg13g2_antennanp", ""),
    "tie0": ("sg13g2_tielo", ""), "tie1": ("sg13g2_tielo", ""), "tie2": ("sg13g2_tielo", ""),
    "tie3": ("sg13g2_tielo", ""), "tie4": ("sg13g2_tielo", ""),
}
# pins on the clock, reset, scan enable and test_mode trees, on the chains, and a flop's data on its Q_N
LIVE = {"flop0": "CLK RESET_B SCE D Q_N SCD Q", "flop1": "CLK RESET_B SCE D Q_N SCD Q", "gate": "CLK SCE GATE"}
# pins that a tree of repeaters joins to a port
PORT_PINS = {"flop0": {"SCE": "scan_en"}, "flop1": {"SCE": "scan_en"}, "gate": {"SCE": "scan_en", "GATE": "test_mode"}}
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w+?)_\d+$")
# outputs that drive only their own module's cells
INTERNAL = dict([("gate", "GCLK")] + [("tie%d" % index, "L_LO") for index in range(5)])
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
LOGIC_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
SPARE = re.compile(r"spare_(m\d{2,})_(\w+)$")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(str(error))


def read_lef(paths):
    """{master: (width, height, is a block)}"""
    cells = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read_text(path), re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise InputError("%s: macro %s has no size" % (path, name))
            cells[name] = (float(size.group(1)), float(size.group(2)), bool(re.search(r"\bCLASS\s+BLOCK\b", body)))
    return cells


def statements(text, name, path):
    header = re.search(r"^\s*%s\s+(\d+)\s*;" % name, text, re.M)
    end = text.find("END %s" % name, header.end()) if header else -1
    if end < 0:
        raise InputError("%s: no complete %s section" % (path, name))
    found = [part.strip() for part in text[header.end():end].split(";") if part.strip()]
    if len(found) != int(header.group(1)):
        raise InputError("%s: %s declares %s entries, %d found" % (path, name, header.group(1), len(found)))
    for statement in found:
        if not statement.startswith("- ") or len(statement.split()) < 2:
            raise InputError("%s: unreadable %s entry '%s'" % (path, name, statement[:80]))
    return found


def read_def(path, cells):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2,});", text, re.M)
    if not units or not die:
        raise InputError("%s: no UNITS or DIEAREA statement" % path)
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", die.group(1))]
    layout = {"die": (min(x for x, y in corners), min(y for x, y in corners),
                      max(x for x, y in corners), max(y for x, y in corners)),
              "components": {}, "blockages": [], "nets": {}, "pins": {}}

    # components: master and box, None when unplaced
    for statement in statements(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[2] not in cells:
            raise InputError("%s: component '%s' of no LEF macro" % (path, statement[:80]))
        place = PLACE.search(statement)
        box = None
        if place:
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            width, height = cells[words[2]][:2]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
        layout["components"][words[1]] = (words[2], box)

    for statement in statements(text, "BLOCKAGES", path):
        if re.match(r"-\s+LAYER\b", statement):
            continue
        rects = RECT.findall(statement)
        if not re.match(r"-\s+PLACEMENT\b", statement) or not rects:
            raise InputError("%s: unreadable blockage '%s'" % (path, statement[:80]))
        for rect in rects:
            x1, y1, x2, y2 = [int(value) / scale for value in rect]
            layout["blockages"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    # nets: the connections ahead of the first option; the wiring is not read
    for statement in statements(text, "NETS", path):
        name = statement.split()[1]
        position = statement.index(name) + len(name)
        members = []
        connection = CONNECTION.match(statement, position)
        while connection:
            members.append(connection.groups())
            position = connection.end()
            connection = CONNECTION.match(statement, position)
        if statement[position:].strip() and not statement[position:].strip().startswith("+"):
            raise InputError("%s: unreadable net '%s'" % (path, statement[:80]))
        layout["nets"][name] = members
        for inst, pin in members:
            layout["pins"].setdefault(inst, {})[pin] = name
    return layout


def read_list(path):
    """{instance: (master, x, y, module)}"""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != ["#", "instance", "cell", "x", "y", "module"]:
        raise InputError("%s: no '# instance cell x y module' header" % path)
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        try:
            name, master, x, y, module = line.split()
            spares[name] = (master, float(x), float(y), module)
        except ValueError:
            raise InputError("%s:%d: unreadable line '%s'" % (path, number, line))
    return spares


def macro_rows(layout, master):
    """Top of the lower row, bottom of the upper row and east edge of one bank master's pair."""
    boxes = [box for cell, box in layout["components"].values() if cell == master and box]
    rows = sorted({round(box[1], 3) for box in boxes})
    if len(rows) != 2:
        raise InputError("%s macros stand in %d rows, not in two facing rows" % (master, len(rows)))
    return (max(box[3] for box in boxes if round(box[1], 3) == rows[0]),
            min(box[1] for box in boxes if round(box[1], 3) == rows[1]), max(box[2] for box in boxes))


def overlaps(a, b, slack=0.001):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def read_chains(path):
    """{flop: chain} of the flow's chain list, names without escapes"""
    chains = {}
    chain = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        header = re.match(r"chain (\d+) scan_in\[\d+\] scan_out\[\d+\] \d+$", line)
        if header:
            chain = int(header.group(1))
        elif line.startswith("  ") and chain is not None and len(line.split()) in (1, 2):
            chains[line.split()[0]] = chain
        elif line.strip():
            raise InputError("%s:%d: unreadable line '%s'" % (path, number, line))
    if not chains:
        raise InputError("%s: no chain" % path)
    return chains


def port_through_buffers(net, nets, pins, components):
    """The port that drives a net through buffers, delay cells and pairs of inverters alone, or None."""
    seen = set()
    inverted = False
    while net and net not in seen:
        seen.add(net)
        ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
        if ports:
            return None if inverted else ports[0]
        drivers = [(inst, pin) for inst, pin in nets.get(net, [])
                   if pin in ("X", "Y") and REPEATER.match(components.get(inst, ("",))[0])]
        if len(drivers) != 1:
            return None
        inverted ^= drivers[0][1] == "Y"
        net = pins.get(drivers[0][0], {}).get("A")
    return None


def percentile(values, share):
    return sorted(values)[max(0, math.ceil(share * len(values)) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF")
    parser.add_argument("--spares", required=True, help="the place stage's spare list")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells or macros; repeat")
    parser.add_argument("--reach", type=float, required=True, help="bound from a logic flop to a module (um)")
    parser.add_argument("--reach-dense", type=float, required=True, help="the bound in the dense units (um)")
    parser.add_argument("--dense-units", nargs="+", required=True, help="instance paths of the dense units")
    parser.add_argument("--halo", type=float, required=True, help="free margin around every macro (um)")
    parser.add_argument("--corridor-above", type=float, required=True, help="corridor top over the keep-out (um)")
    parser.add_argument("--input-bank", required=True, help="master of the input banks")
    parser.add_argument("--output-bank", required=True, help="master of the output banks")
    parser.add_argument("--tie-fanout", type=int, required=True, help="most pins that a tie cell may drive")
    parser.add_argument("--chains", required=True, help="the flow's scan-chain list")
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        layout = read_def(args.def_path, cells)
        listed = read_list(args.spares)
        chains = read_chains(args.chains)
        die = layout["die"]
        corner = [box for box in layout["blockages"] if abs(box[2] - die[2]) < 0.01 and abs(box[1] - die[1]) < 0.01]
        if not corner:
            raise InputError("no placement blockage in the die's south-east corner (the keep-out)")
        keepout = max(corner, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        input_low, input_high, input_east = macro_rows(layout, args.input_bank)
        output_low, output_high, output_east = macro_rows(layout, args.output_bank)
    except InputError as error:
        print("FAIL %s" % error)
        return 1
    components, nets, pins = layout["components"], layout["nets"], layout["pins"]
    failures = []

    # cells by module and role
    modules = {}
    for name, (master, box) in sorted(components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in ROLES or box is None:
            failures.append("%s is %s" % (name, "not placed" if match and box is None else "no cell of a module"))
            continue
        modules.setdefault(match.group(1), {})[match.group(2)] = (name, box)
        if master != ROLES[match.group(2)][0]:
            failures.append("%s is %s, not %s" % (name, master, ROLES[match.group(2)][0]))
    for module in sorted(modules):
        failures += ["%s lacks %s (%s)" % (module, role, ROLES[role][0])
                     for role in ROLES if role not in modules[module]]
    if not modules:
        failures.append("no spare module in the layout")

    # the spare list against the layout
    for name, (master, x, y, module) in sorted(listed.items()):
        placed, box = components.get(name, (None, None))
        if box is None:
            failures.append("%s of the spare list is missing from the layout" % name)
        elif placed != master or abs(box[0] - x) > 0.005 or abs(box[1] - y) > 0.005 or SPARE.match(name) is None \
                or SPARE.match(name).group(1) != module:
            failures.append("%s is %s at %.2f %.2f, listed as %s at %.2f %.2f in %s" %
                            (name, placed, box[0], box[1], master, x, y, module))
    failures += ["%s is not in the spare list" % name for name in sorted(components)
                 if name.startswith("spare_") and name not in listed]

    # tie fanout of every tie net, then each spare's pins: tied low, live or open
    for net, members in sorted(nets.items()):
        drivers = [inst for inst, pin in members if TIE_OUTPUTS.get(components.get(inst, ("",))[0]) == pin]
        if drivers and len(members) - len(drivers) > args.tie_fanout:
            failures.append("%s drives %d pins on %s, more than %d" %
                            (drivers[0], len(members) - len(drivers), net, args.tie_fanout))
    for module in sorted(modules):
        for role, (name, box) in sorted(modules[module].items()):
            connected = pins.get(name, {})
            for pin in ROLES[role][1].split():
                net = connected.get(pin)
                if not net or not any(components.get(inst, ("",))[0] == "sg13g2_tielo" and other == "L_LO"
                                      for inst, other in nets[net]):
                    failures.append("%s pin %s is not tied low (%s)" % (name, pin, "on " + net if net else "open"))
            for pin, net in sorted(connected.items()):
                internal = INTERNAL.get(role) == pin and all(inst.startswith("spare_%s_" % module)
                                                             for inst, other in nets[net])
                if pin not in ROLES[role][1].split() + LIVE.get(role, "").split() and not internal:
                    failures.append("%s pin %s is connected (%s), which the base leaves open" % (name, pin, net))

    # Capture toggles the spare flip-flops: each takes its own Q_N, its gate opens on test_mode, and
    # the scan enables are on scan_en
    inputs = {}
    for net, members in nets.items():
        for inst, pin in members:
            inputs.setdefault(net, set()).add((inst, pin))
    for module in sorted(modules):
        for role, (name, box) in sorted(modules[module].items()):
            connected = pins.get(name, {})
            if role.startswith("flop"):
                net = connected.get("D")
                if not net or connected.get("Q_N") != net or inputs[net] != {(name, "D"), (name, "Q_N")}:
                    failures.append("%s pin D is %s, not on its own Q_N alone" % (name, "on " + net if net else "open"))
            for pin, port in sorted(PORT_PINS.get(role, {}).items()):
                net = connected.get(pin)
                found = port_through_buffers(net, nets, pins, components)
                if found != port:
                    failures.append("%s pin %s is %s, not on %s%s" % (
                        name, pin, "on " + net if net else "open", port,
                        " (it reaches %s)" % found if found else ""))

    # Every spare flip-flop is on the chain that runs through its place: that chain holds a logic
    # flip-flop within reach of it.
    logic = [(name.replace("\\", ""), centre(box)) for name, (master, box) in components.items()
             if LOGIC_FLOP.match(master) and not name.startswith("spare_") and box]
    by_chain = {}
    for name, middle in logic:
        if name in chains:
            by_chain.setdefault(chains[name], []).append(middle)
    spare_flops = 0
    spare_counts = {}
    for module in sorted(modules):
        for role, (name, box) in sorted(modules[module].items()):
            if not role.startswith("flop"):
                continue
            spare_flops += 1
            if name not in chains:
                failures.append("%s is on no scan chain" % name)
                continue
            chain = chains[name]
            spare_counts[chain] = spare_counts.get(chain, 0) + 1
            x, y = centre(box)
            nearest = min((abs(x - fx) + abs(y - fy) for fx, fy in by_chain.get(chain, [])), default=None)
            if nearest is None or nearest > args.reach:
                failures.append("%s is on chain %d, whose nearest logic flip-flop stands %s from it, over %.0f um" % (
                    name, chain, "%.1f um" % nearest if nearest is not None else "nowhere", args.reach))

    # places where no spare may stand
    areas = [("the keep-out", keepout)]
    halo = args.halo
    areas += [("the halo of %s" % name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
              for name, (master, box) in sorted(components.items()) if box and cells[master][2]]
    areas.append(("the corridor", (output_east, die[1], keepout[0], keepout[3] + args.corridor_above)))
    areas += [("the placement blockage %.2f %.2f %.2f %.2f" % box, box) for box in layout["blockages"]
              if not any(contains(area, box) for label, area in areas)]
    for module in sorted(modules):
        for label, area in areas:
            hits = sorted(name for name, box in modules[module].values() if overlaps(box, area))
            if hits:
                failures.append("%s stands in %s: %d cells, %s first" % (module, label, len(hits), hits[0]))

    # reach from each logic flip-flop's centre to the nearest module's centre
    centres = {}
    for module, members in modules.items():
        boxes = [box for name, box in members.values()]
        centres[module] = centre((min(box[0] for box in boxes), min(box[1] for box in boxes),
                                  max(box[2] for box in boxes), max(box[3] for box in boxes)))
    regions = [
        ("west input edge", (die[0], input_low, die[0] + args.reach, input_high)),
        ("channel N", (die[0] + args.reach, input_low, input_east, input_high)),
        ("channel S", (die[0], output_low, keepout[0], output_high)),
        ("east region", (output_east, keepout[3], die[2], die[3])),
        ("elsewhere", die),
    ]
    groups = dict((label, []) for label in [label for label, area in regions] + args.dense_units)
    flops = 0
    for name, (master, box) in sorted(components.items()):
        if not LOGIC_FLOP.match(master) or name.startswith("spare_"):
            continue
        flops += 1
        if box is None or not centres:
            failures += ["flip-flop %s is not placed" % name] if box is None else []
            continue
        x, y = centre(box)
        distance, module = min((abs(x - middle[0]) + abs(y - middle[1]), module) for module, middle in centres.items())
        unit = next((unit for unit in args.dense_units if name.replace("\\", "").startswith(unit + ".")), None)
        bound = args.reach_dense if unit else args.reach
        groups[unit or next(label for label, area in regions if contains(area, (x, y, x, y)))].append(distance)
        if distance > bound:
            failures.append("flip-flop %s %.1f um from %s, over %.0f um" % (name, distance, module, bound))
    if not flops:
        failures.append("no logic flip-flop in the layout")

    print("%d spare modules of %d cells, %d logic flip-flops" %
          (len(modules), sum(len(members) for members in modules.values()), flops))
    print("%d spare flip-flops, %d of them on the chains, by chain: %s" % (
        spare_flops, sum(spare_counts.values()), " ".join("%d:%d" % item for item in sorted(spare_counts.items()))))
    print("Manhattan distance (um) from a logic flip-flop's centre to the nearest module's centre. The regions are "
          "boxes from the die, the macro rows and the keep-out, taken in the order below, and hold the flip-flops "
          "outside the dense units.")
    print("The west input edge is channel N's first %.0f um, channels N and S lie between their macro rows, and "
          "the east region lies east of the output pair and above the keep-out." % args.reach)
    print("%-20s %6s %8s %8s %6s  %s" % ("group", "flops", "worst", "p95", "bound", "box x1 y1 x2 y2 (um)"))
    for label, values in groups.items():
        if label == "elsewhere" and not values:
            continue
        area = dict(regions).get(label)
        print("%-20s %6d %8s %8s %6.0f  %s" % (
            label, len(values), "%.1f" % max(values) if values else "-",
            "%.1f" % percentile(values, 0.95) if values else "-",
            args.reach if area else args.reach_dense, "%.2f %.2f %.2f %.2f" % area if area else "dense unit"))
    for failure in failures:
        print("FAIL %s" % failure)
    print("%d failures" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
