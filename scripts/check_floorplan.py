#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

UTILIZATION = 0.53
ASPECT = 1.5
KEEPOUT_WIDTH = 0.30
KEEPOUT_HEIGHT = 0.35
CORRIDOR_MIN = 150.0
WELL_MARGIN = 1.0
BACK_GAP_MIN = 30.0
CHAINS = 8
FANOUT_MAX = 24
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROUTING_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
INPUT_BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
OUTPUT_BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PIN_SIDES = {
    "west": ["s_axis_*"],
    "east": ["eq_*"],
    "north": ["clk", "rst_n", "bist_*", "status_*", "scan_*", "test_mode"],
}


def lef_sizes():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    files = [os.path.join(platform, "sg13g2_stdcell.lef")]
    files += [os.path.join(sram, name + ".lef") for name in (INPUT_BANK, OUTPUT_BANK)]
    sizes = {}
    for path in files:
        text = open(path).read()
        for name, body in re.findall(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.scale for value in
               re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = die
        self.components = []
        for item in statements(section(text, "COMPONENTS")):
            words = item.split()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", item)
            if place:
                location = (float(place.group(2)) / self.scale, float(place.group(3)) / self.scale)
                self.components.append((words[1], words[2], location, place.group(4)))
            else:
                self.components.append((words[1], words[2], None, None))
        self.pins = []
        for item in statements(section(text, "PINS")):
            name = item.split()[1]
            layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
            location = None
            if place:
                location = (float(place.group(1)) / self.scale, float(place.group(2)) / self.scale)
            self.pins.append((name, layer.group(1) if layer else None, location))
        self.placement_blockages = []
        self.routing_blockages = {}
        for item in statements(section(text, "BLOCKAGES")):
            rects = [self.rect(match) for match in
                     re.findall(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)]
            layer = re.search(r"-\s*LAYER\s+(\S+)", item)
            if layer:
                self.routing_blockages.setdefault(layer.group(1), []).extend(rects)
            elif re.search(r"-\s*PLACEMENT", item):
                self.placement_blockages.extend(rects)
        self.rows = [(float(x) / self.scale, float(y) / self.scale, int(count), float(step) / self.scale)
                     for x, y, count, step in re.findall(
                         r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\S+)",
                         text, re.M)]
        self.special_wires = list(self.wires(section(text, "SPECIALNETS"), special=True))
        self.signal_wires = list(self.wires(section(text, "NETS"), special=False))

    def core(self, site):
        """The rows' extent, which is the core less the rows cut at macros and the keep-out."""
        if not self.rows:
            return tuple(self.die)
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[0] + row[2] * row[3] for row in self.rows), max(row[1] for row in self.rows) + site[1])

    def rect(self, values):
        x1, y1, x2, y2 = [float(value) / self.scale for value in values]
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def wires(self, body, special):
        """Boxes of routed segments and vias, by layer; a via counts on the layer of its segment."""
        for item in statements(body):
            for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", item)[1:]:
                words = route.split()
                if not words:
                    continue
                layer = words[0]
                width = float(words[1]) / self.scale if special and len(words) > 1 and words[1].isdigit() else 0.0
                points = []
                last = [0.0, 0.0]
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                    last = [last[0] if x == "*" else float(x) / self.scale,
                            last[1] if y == "*" else float(y) / self.scale]
                    points.append(tuple(last))
                if not points:
                    continue
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                half = width / 2
                yield layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


def overlaps(a, b, slack=0.001):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def matches(name, patterns):
    bare = name.replace("\\", "")
    return any(re.fullmatch(pattern.replace("*", ".*") + r"(\[\d+\])?", bare) for pattern in patterns)


def read_config(path):
    values = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), re.M):
        values[name] = value.strip("{}").split()
    return values


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain"):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.split()[0].replace("\\", ""))
    return chains


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--scan-def", help="DEF of the scan netlist before placement; default --def")
    parser.add_argument("--chains", required=True, help="scan-chain list of the flow")
    parser.add_argument("--config", required=True, help="the flow's settings (flow/config.tcl)")
    args = parser.parse_args()

    sizes = lef_sizes()
    design = Design(args.def_path)
    scan_design = Design(args.scan_def) if args.scan_def else design
    config = read_config(args.config)
    report = Report()
    die_x1, die_y1, die_x2, die_y2 = design.die
    width = die_x2 - die_x1
    height = die_y2 - die_y1

    # outline: the frozen die and core
    frozen_die = [float(value) for value in config.get("die_size", [])]
    frozen_core = [float(value) for value in config.get("core_box", [])]
    frozen_keepout = [float(value) for value in config.get("keepout_box", [])]
    report.check("die", len(frozen_die) == 2 and die_x1 == 0 and die_y1 == 0 and
                 abs(width - frozen_die[0]) < 0.005 and abs(height - frozen_die[1]) < 0.005,
                 "die %.2f x %.2f um, frozen at %s um" % (width, height, " x ".join(config.get("die_size", ["unset"]))))
    report.check("aspect", abs(width / height - ASPECT) < 0.01,
                 "%.3f wide to tall" % (width / height))
    core_rows = design.core(sizes["CoreSite"])
    report.check("core", len(frozen_core) == 4 and
                 all(abs(a - b) < 0.005 for a, b in zip(core_rows, frozen_core)),
                 "core %s, frozen at %s" % (" ".join("%.2f" % value for value in core_rows),
                                            " ".join(config.get("core_box", ["unset"]))))

    # keep-out: the south-east corner, free of cells, pins, wires and grid
    keepout = None
    blocked = [box for box in design.placement_blockages
               if abs(box[2] - die_x2) < 1 and abs(box[1] - die_y1) < 1]
    if blocked:
        keepout = max(blocked, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    report.check("keep-out blockage", keepout is not None, "placement blockage in the south-east corner")
    if keepout is None:
        keepout = (die_x2 - KEEPOUT_WIDTH * width, die_y1, die_x2, die_y1 + KEEPOUT_HEIGHT * height)
    keepout_width = (keepout[2] - keepout[0]) / width
    keepout_height = (keepout[3] - keepout[1]) / height
    report.check("keep-out size", abs(keepout_width - KEEPOUT_WIDTH) < 0.005 and
                 abs(keepout_height - KEEPOUT_HEIGHT) < 0.005,
                 "%.1f%% of the width by %.1f%% of the height" % (100 * keepout_width, 100 * keepout_height))
    report.check("keep-out place", len(frozen_keepout) == 4 and
                 all(abs(a - b) < 0.005 for a, b in zip(keepout, frozen_keepout)),
                 "%s, frozen at %s" % (" ".join("%.2f" % value for value in keepout),
                                       " ".join(config.get("keepout_box", ["unset"]))))
    unblocked = [layer for layer in ROUTING_LAYERS
                 if not any(covers(box, keepout) for box in design.routing_blockages.get(layer, []))]
    report.check("keep-out layers", not unblocked,
                 "routing blockage on every layer" if not unblocked else "no blockage on " + " ".join(unblocked))
    inside = []
    for name, master, location, orient in design.components:
        if location is None or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if overlaps((location[0], location[1], location[0] + cell_width, location[1] + cell_height), keepout):
            inside.append(name)
    inside += [name for name, layer, location in design.pins
               if location and keepout[0] < location[0] < keepout[2] and keepout[1] < location[1] < keepout[3]]
    report.check("keep-out cells", not inside, "%d instances or pins inside%s" %
                 (len(inside), (": " + " ".join(inside[:5])) if inside else ""))
    margin = float(config.get("keepout_margin", ["0"])[0])
    apron = (keepout[0] - margin, keepout[1], keepout[2], keepout[3] + margin)
    near = []
    for name, master, location, orient in design.components:
        if location is None or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if overlaps((location[0], location[1], location[0] + cell_width, location[1] + cell_height), apron):
            near.append(name)
    report.check("keep-out margin", margin >= WELL_MARGIN and not near,
                 "%d instances within %.2f um of the keep-out (wells and implants reach past a cell), at least %.2f%s" %
                 (len(near), margin, WELL_MARGIN, (": " + " ".join(near[:5])) if near else ""))
    wires = [(layer, box) for layer, box in design.special_wires + design.signal_wires if overlaps(box, keepout)]
    report.check("keep-out wires", not wires, "%d wire or grid shapes inside%s" %
                 (len(wires), (" on " + " ".join(sorted({layer for layer, box in wires}))) if wires else ""))

    # utilization over the core less the keep-out, beside the sign-off's whole-core figure
    core_box = design.core(sizes["CoreSite"])
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    keepout_core = (max(keepout[0], core_box[0]), max(keepout[1], core_box[1]),
                    min(keepout[2], core_box[2]), min(keepout[3], core_box[3]))
    keepout_area = max(0.0, keepout_core[2] - keepout_core[0]) * max(0.0, keepout_core[3] - keepout_core[1])
    placeable = core_area - keepout_area

    def areas(of):
        cells = macros = 0.0
        for name, master, location, orient in of.components:
            if master not in sizes or re.match(r"sg13g2_(fill|decap)", master):
                continue
            area = sizes[master][0] * sizes[master][1]
            if master in (INPUT_BANK, OUTPUT_BANK):
                macros += area
            else:
                cells += area
        return cells, macros

    scan_cells, scan_macros = areas(scan_design)
    placed_cells, placed_macros = areas(design)
    floorplan_utilization = (scan_cells + scan_macros) / placeable
    utilization_max = float(config.get("utilization_max", ["0"])[0])
    report.check("utilization", floorplan_utilization <= utilization_max,
                 "%.1f%% of the core less the keep-out at the floorplan (scan netlist %.0f um2 of cells), "
                 "at most %.0f%%; %.0f%% at freeze" %
                 (100 * floorplan_utilization, scan_cells, 100 * utilization_max, 100 * UTILIZATION))
    print("     %-22s %.1f%% of the core less the keep-out, %.1f%% of the whole core (sign-off's figure)" %
          ("placed", 100 * (placed_cells + placed_macros) / placeable,
           100 * (placed_cells + placed_macros) / core_area))

    # macros in facing pairs: input banks north, output banks south and west of the keep-out
    macros = {}
    for name, master, location, orient in design.components:
        if master in (INPUT_BANK, OUTPUT_BANK):
            macros.setdefault(master, []).append((name, location, orient))
    report.check("macro count", len(macros.get(INPUT_BANK, [])) == 4 and len(macros.get(OUTPUT_BANK, [])) == 4,
                 "%d input and %d output banks" % (len(macros.get(INPUT_BANK, [])), len(macros.get(OUTPUT_BANK, []))))
    turned = ["%s %s" % (name, orient) for bank in macros.values() for name, location, orient in bank
              if orient not in ("N", "FS")]
    report.check("macro orientation", not turned, "R0 and MX only" if not turned else " ".join(turned))
    pairs_ok = True
    detail = []
    for master in (INPUT_BANK, OUTPUT_BANK):
        bank = macros.get(master, [])
        if len(bank) != 4 or any(location is None for name, location, orient in bank):
            pairs_ok = False
            continue
        size = sizes[master]
        upper = sorted(bank, key=lambda entry: -entry[1][1])[:2]
        lower = sorted(bank, key=lambda entry: -entry[1][1])[2:]
        if any(orient != "N" for name, location, orient in upper) or any(orient != "FS" for name, location, orient in lower):
            pairs_ok = False
        channel = min(location[1] for name, location, orient in upper) - \
            max(location[1] + size[1] for name, location, orient in lower)
        detail.append("%s channel %.0f um" % ("north" if master == INPUT_BANK else "south", channel))
        if channel <= 0:
            pairs_ok = False
    report.check("macro pairs", pairs_ok, ("pins face their channel, " if pairs_ok else "a pair does not face its channel, ")
                 + ", ".join(detail))
    if len(macros.get(INPUT_BANK, [])) == 4 and len(macros.get(OUTPUT_BANK, [])) == 4:
        input_bottom = min(location[1] for name, location, orient in macros[INPUT_BANK])
        output_top = max(location[1] + sizes[OUTPUT_BANK][1] for name, location, orient in macros[OUTPUT_BANK])
        output_east = max(location[0] + sizes[OUTPUT_BANK][0] for name, location, orient in macros[OUTPUT_BANK])
        input_east = max(location[0] + sizes[INPUT_BANK][0] for name, location, orient in macros[INPUT_BANK])
        report.check("back gap", input_bottom - output_top >= BACK_GAP_MIN,
                     "%.1f um between the pairs' backs" % (input_bottom - output_top))
        frozen_corridor = float(config.get("corridor", ["0"])[0])
        report.check("corridor", keepout[0] - output_east >= CORRIDOR_MIN and
                     abs(keepout[0] - output_east - frozen_corridor) < 0.005,
                     "%.2f um from the output pair to the keep-out, frozen at %.2f, at least %.0f" %
                     (keepout[0] - output_east, frozen_corridor, CORRIDOR_MIN))
    else:
        input_east = keepout[0]

    # pins by edge
    misplaced = []
    for name, layer, location in design.pins:
        if location is None:
            misplaced.append(name + " unplaced")
            continue
        if abs(location[0] - die_x1) < 1:
            side = "west"
        elif abs(location[0] - die_x2) < 1:
            side = "east"
        elif abs(location[1] - die_y2) < 1:
            side = "north"
        else:
            side = "south"
        wanted = [edge for edge, patterns in PIN_SIDES.items() if matches(name, patterns)]
        if not matches(name, ["VDD", "VSS"]) and side not in wanted:
            misplaced.append("%s on the %s edge" % (name, side))
        elif side == "north" and location[0] < input_east:
            misplaced.append("%s west of the east region" % name)
    report.check("pin sides", not misplaced, "%d signal pins%s" %
                 (len(design.pins), (": " + ", ".join(misplaced[:5])) if misplaced else ""))

    # layers
    pin_layers = {layer for name, layer, location in design.pins if not matches(name, ["VDD", "VSS"])}
    high = sorted((pin_layers | {layer for layer, box in design.signal_wires}) - set(SIGNAL_LAYERS))
    top = sorted({layer for layer, box in design.special_wires if layer == "TopMetal2"})
    settings = [config.get(key, [""])[0] for key in ("signal_layers", "clock_layers")]
    setting_ok = all(re.fullmatch(r"Metal[1-5]-Metal[1-5]", value) for value in settings)
    report.check("routing layers", not high and not top and setting_ok,
                 "signals on %s, settings %s%s" % ("-".join(sorted(pin_layers)) if pin_layers else "none",
                                                  " ".join(settings), " grid on TopMetal2" if top else ""))

    # scan chains
    chains = read_chains(args.chains)
    lengths = [len(chain) for chain in chains]
    # The spare flip-flops join the chains at the clock tree stage, so the placement stage's list holds
    # none of them and every later list holds them all.
    spares = {name.replace("\\", "") for name, master, location, orient in design.components
              if name.startswith("spare_") and re.match(r"sg13g2_s?df", master)}
    plain = [name for name, master, location, orient in design.components if re.match(r"sg13g2_df", master)]
    listed = [name for chain in chains for name in chain]
    flops = {name.replace("\\", "") for name, master, location, orient in design.components
             if re.match(r"sg13g2_s?df", master)}
    if not spares & set(listed):
        flops -= spares
    report.check("scan chains", len(chains) == CHAINS and lengths and max(lengths) - min(lengths) <= 1,
                 "%d chains of %s flops" % (len(chains), "-".join(str(value) for value in sorted(set(lengths)))))
    report.check("scan coverage", not plain and set(listed) == flops and len(listed) == len(flops),
                 "%d flops listed, %d in the design, %d without scan, %d spare, %d spares listed"
                 % (len(listed), len(flops), len(plain), len(spares), len(spares & set(listed))))

    # the flow's settings
    expected = {"scan_chains": CHAINS}
    wrong = ["%s %s" % (key, config.get(key, ["unset"])[0]) for key, value in expected.items()
             if config.get(key) is None or abs(float(config[key][0]) - value) > 1e-9]
    if len(frozen_die) == 2 and len(frozen_keepout) == 4:
        if abs(frozen_keepout[2] - frozen_die[0]) > 0.005 or frozen_keepout[1] != 0 or \
                abs(frozen_keepout[2] - frozen_keepout[0] - KEEPOUT_WIDTH * frozen_die[0]) > 0.5 or \
                abs(frozen_keepout[3] - KEEPOUT_HEIGHT * frozen_die[1]) > 2.0:
            wrong.append("keepout_box %s" % " ".join(config["keepout_box"]))
    else:
        wrong.append("die_size or keepout_box unset")
    if utilization_max <= 0 or utilization_max > 0.65:
        wrong.append("utilization_max %s" % config.get("utilization_max", ["unset"])[0])
    if float(config.get("corridor_min", ["0"])[0]) < CORRIDOR_MIN:
        wrong.append("corridor_min %s" % config.get("corridor_min", ["unset"])[0])
    if float(config.get("back_gap", ["0"])[0]) < BACK_GAP_MIN:
        wrong.append("back_gap %s" % config.get("back_gap", ["unset"])[0])
    if float(config.get("clone_fanout_max", ["99"])[0]) > FANOUT_MAX:
        wrong.append("clone_fanout_max %s" % config.get("clone_fanout_max", ["unset"])[0])
    report.check("settings", not wrong, "flow settings match" if not wrong else " ".join(wrong))

    print("%d checks failed" % report.failures if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
