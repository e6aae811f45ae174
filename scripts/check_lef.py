#!/usr/bin/env python3
"""Holds the block's abstract to the keep-out, obstruction, pin and supply rules of the hand-off."""

import argparse
import fnmatch
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PIN_PLAN = [
    ("west", "Metal3", ["s_axis_*"]),
    ("east", "Metal3", ["eq_*"]),
    ("north", "Metal2", ["clk", "rst_n", "bist_*", "status_*", "scan_*", "test_mode"]),
]
SCALE = 1000


class ParseError(Exception):
    pass


def microns(text):
    return int(round(float(text) * SCALE))


class Abstract:
    def __init__(self, path):
        self.name = None
        self.macro_class = None
        self.size = None
        self.pins = {}
        self.obstructions = []
        self.layer_statements = []
        state = "library"
        pin = None
        layer = None
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if state == "library":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    continue
                if keyword == "UNITS":
                    state = "units"
                    continue
                if keyword == "MACRO" and len(words) == 2 and self.name is None:
                    self.name = words[1]
                    state = "macro"
                    continue
                if words == ["END", "LIBRARY"]:
                    state = "done"
                    continue
            elif state == "units":
                if keyword == "DATABASE":
                    continue
                if words == ["END", "UNITS"]:
                    state = "library"
                    continue
            elif state == "macro":
                if keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                    continue
                if keyword == "CLASS":
                    self.macro_class = words[1]
                    continue
                if keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                    self.size = (microns(words[1]), microns(words[3]))
                    continue
                if keyword == "PIN" and len(words) == 2:
                    pin = {"direction": None, "use": None, "shapes": []}
                    self.pins[words[1]] = pin
                    pin_name = words[1]
                    state = "pin"
                    continue
                if words == ["OBS"]:
                    state = "obstruction"
                    layer = None
                    continue
                if words == ["END", self.name]:
                    state = "library"
                    continue
            elif state == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                    continue
                if keyword == "USE":
                    pin["use"] = words[1]
                    continue
                if keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                    continue
                if words == ["PORT"]:
                    state = "port"
                    layer = None
                    continue
                if words == ["END", pin_name]:
                    state = "macro"
                    continue
            elif state in ("port", "obstruction"):
                if keyword == "LAYER" and len(words) == 3:
                    layer = words[1]
                    self.layer_statements.append(layer)
                    continue
                if keyword == "RECT" and len(words) == 6 and layer is not None:
                    x1, y1, x2, y2 = [microns(value) for value in words[1:5]]
                    rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    if state == "port":
                        pin["shapes"].append((layer, rect))
                    else:
                        self.obstructions.append((layer, rect))
                    continue
                if words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                    continue
            raise ParseError("line %d not understood: %s" % (number, line.strip()))
        if state != "done":
            raise ParseError("the file ends inside a %s section" % state)
        if self.name is None or self.size is None:
            raise ParseError("no MACRO with a SIZE")


def read_floorplan(path):
    values = {}
    for line in open(path):
        words = line.split()
        if words and words[0] in ("die", "core", "keepout"):
            values[words[0]] = [microns(value) for value in words[1:]]
    missing = [name for name in ("die", "core", "keepout") if name not in values]
    if missing:
        raise ParseError("%s has no %s line" % (path, " or ".join(missing)))
    return values


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(region, rects):
    """Area of the region's rectangles left outside every rectangle of rects, and the widest such piece."""
    xs = sorted({x for box in region + rects for x in (box[0], box[2])})
    area = 0
    widest = None
    for low, high in zip(xs, xs[1:]):
        wanted = sorted((box[1], box[3]) for box in region if box[0] <= low and box[2] >= high)
        if not wanted:
            continue
        covered = sorted((box[1], box[3]) for box in rects if box[0] <= low and box[2] >= high)
        for bottom, top in wanted:
            position = bottom
            for start, end in covered:
                if end <= position or start >= top:
                    continue
                if start > position:
                    area += (high - low) * (start - position)
                    widest = max(widest or (0,), ((high - low) * (start - position), low, position, high, start))
                position = max(position, end)
                if position >= top:
                    break
            if position < top:
                area += (high - low) * (top - position)
                widest = max(widest or (0,), ((high - low) * (top - position), low, position, high, top))
    return area, widest


def counted(number, word):
    return "%d %s%s" % (number, word, "" if number == 1 else "s")


def box_text(box):
    return " ".join("%.2f" % (value / SCALE) for value in box)


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def check(self, name, passed, detail):
        self.count += 1
        print("%-4s %-14s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--floorplan", required=True, help="the floorplan report of the flow (floorplan.txt)")
    args = parser.parse_args()
    try:
        abstract = Abstract(args.lef)
        floorplan = read_floorplan(args.floorplan)
    except (OSError, ParseError) as error:
        print("FAIL %-14s %s" % ("read", error))
        print("FAIL the abstract could not be checked")
        return 1
    report = Report()
    width, height = floorplan["die"]
    core = tuple(floorplan["core"])
    keepout = tuple(floorplan["keepout"])

    # outline
    report.check("outline", abstract.macro_class == "BLOCK" and abstract.size == (width, height),
                 "MACRO %s CLASS %s SIZE %s, die %s um" % (
                     abstract.name, abstract.macro_class, box_text(abstract.size), box_text((width, height))))

    # keep-out
    all_shapes = list(abstract.obstructions) + [(layer, rect) for pin in abstract.pins.values()
                                                for layer, rect in pin["shapes"]]
    inside = [(layer, rect) for layer, rect in all_shapes if overlap(rect, keepout)]
    report.check("keep-out", not inside, "%s inside %s%s" % (
        counted(len(inside), "shape"), box_text(keepout),
        (", such as %s %s" % (inside[0][0], box_text(inside[0][1]))) if inside else ""))

    # the core outside the keep-out, closed on every signal layer
    region = [(core[0], core[1], min(core[2], keepout[0]), core[3]),
              (max(core[0], keepout[0]), max(core[1], keepout[3]), core[2], core[3])]
    region = [box for box in region if box[0] < box[2] and box[1] < box[3]]
    open_layers = []
    for layer in SIGNAL_LAYERS:
        area, widest = uncovered(region, [rect for name, rect in abstract.obstructions if name == layer])
        if area:
            open_layers.append("%s %.1f um2 open, widest %s" % (layer, area / SCALE ** 2, box_text(widest[1:])))
    report.check("obstructions", not open_layers,
                 "Metal1 to Metal5 closed over the core outside the keep-out" if not open_layers
                 else "; ".join(open_layers))

    # signal pins by edge and layer
    edges = {"west": lambda rect: rect[0] == 0, "east": lambda rect: rect[2] == width,
             "north": lambda rect: rect[3] == height}
    misplaced = []
    signal_pins = [name for name in sorted(abstract.pins) if name not in SUPPLIES]
    for name in signal_pins:
        bare = re.sub(r"\[\d+\]$", "", name)
        plan = [(edge, layer) for edge, layer, patterns in PIN_PLAN
                if any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)]
        shapes = abstract.pins[name]["shapes"]
        if not plan:
            misplaced.append("%s not in the plan" % name)
        elif not shapes:
            misplaced.append("%s without a shape" % name)
        else:
            edge, layer = plan[0]
            wrong = [(shape_layer, rect) for shape_layer, rect in shapes
                     if shape_layer != layer or not edges[edge](rect)]
            if wrong:
                misplaced.append("%s %s %s, planned %s %s" % (name, wrong[0][0], box_text(wrong[0][1]), edge, layer))
    unmatched = [pattern for edge, layer, patterns in PIN_PLAN for pattern in patterns
                 if not any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern) for name in signal_pins)]
    misplaced += ["no pin for %s" % pattern for pattern in unmatched]
    placed = len(signal_pins) - len([item for item in misplaced if not item.startswith("no pin")])
    report.check("pins", not misplaced, "%s of %d on the planned edge and layer%s" % (
        counted(placed, "signal pin"), len(signal_pins),
        (", %s: %s" % (counted(len(misplaced), "fault"), ", ".join(misplaced[:4]))) if misplaced else ""))

    # supply pins on TopMetal1
    faults = []
    counts = []
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None:
            faults.append("no %s" % name)
            continue
        layers = sorted({layer for layer, rect in pin["shapes"]})
        if pin["use"] != use or layers != [SUPPLY_LAYER]:
            faults.append("%s USE %s on %s" % (name, pin["use"], " ".join(layers) or "no layer"))
        counts.append("%s %s" % (name, counted(len(pin["shapes"]), "shape")))
    report.check("supply pins", not faults, "%s on %s%s" % (
        " and ".join(counts) or "no shapes", SUPPLY_LAYER, (", " + ", ".join(faults)) if faults else ""))

    # the chip's layers
    statements = [layer for layer in abstract.layer_statements if layer in CHIP_LAYERS]
    found = [layer for layer, rect in all_shapes if layer in CHIP_LAYERS]
    report.check("top metal", not statements, "%s in %s on %s" % (
        counted(len(found), "shape"), counted(len(statements), "layer statement"), " or ".join(CHIP_LAYERS)))

    if report.failed:
        print("FAIL %d of %d checks: %s" % (len(report.failed), report.count, ", ".join(report.failed)))
        return 1
    print("PASS %d checks" % report.count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
