#!/usr/bin/env python3
"""Picture of the routed block, rasterized from its GDS with KLayout and blended by area coverage."""

import argparse
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import numpy

# IHP SG13G2 GDS layers
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)
METAL4 = (50, 0)
METAL5 = (67, 0)
TOPMETAL1 = (126, 0)
BOUNDARY = (189, 4)

# the GDS carries no net names, so the grid's Metal5 stripes and via landings are told from signal wires by width
GRID_WIDTH = 0.5

# a wire covers a small share of a pixel, so each routing layer is drawn with its coverage raised, and the lower
# layers more, because the layers above hide them
WIRE_GAIN = {"metal2": 3.5, "metal3": 2.0, "metal4": 1.6, "metal5": 1.0}

COLOURS = {
    "filler": (0xef, 0xeb, 0xe1),
    "cells": (0xd9, 0xcf, 0xb8),
    "rails": (0xb4, 0xa9, 0x90),
    "sram": (0x9a, 0xa3, 0xae),
    "sram_frame": (0x4a, 0x52, 0x5c),
    "metal2": (0x2c, 0x62, 0xd6),
    "metal3": (0xe8, 0x5d, 0x1c),
    "metal4": (0x1f, 0x9a, 0x4c),
    "metal5": (0xa0, 0x3c, 0xc8),
    "metal5_grid": (0x4d, 0x1d, 0x78),
    "topmetal1": (0xe0, 0xa8, 0x10),
    "keepout": (0xc0, 0x39, 0x2b),
    "spares": (0x00, 0xc4, 0xdc),
    "used": (0xff, 0x1e, 0xc8),
    "changed": (0xe6, 0x00, 0x00),
    "halo": (0xff, 0xff, 0xff),
    "outline": (0x20, 0x20, 0x20),
    "text": (0x20, 0x20, 0x20),
    "sram_text": (0xff, 0xff, 0xff),
}

LEGEND = [
    [("metal2", "Metal2"), ("metal3", "Metal3"), ("metal4", "Metal4"), ("metal5", "Metal5"),
     ("metal5_grid", "Metal5 grid"), ("topmetal1", "TopMetal1 grid")],
    [("cells", "standard cells"), ("filler", "filler"), ("sram", "SRAM"), ("keepout", "PLL keep-out"),
     ("spares", "SPARE MODULES")],
]

# the change's marks are sized for the eye, not to scale
USED_MARGIN = 12.0
CHANGED_WIDTH = 3
HALO_WIDTH = 1

CHANGE_LEGEND = [("used", "SPARES USED (cell box + %g um each side)" % USED_MARGIN), ("changed", "CHANGED NETS")]


class Canvas:
    """An RGB image over a window of the layout, painted bottom to top."""

    def __init__(self, window, width, dbu, size=1.0):
        self.dbu = dbu
        self.size = size
        self.step = max(1, int(round(window.width() / dbu / width)))
        self.scale = self.step * dbu
        self.origin = db.Point(int(round(window.left / dbu)), int(round(window.bottom / dbu)))
        self.width = width
        self.height = int(round(window.height() / self.scale))
        self.pixels = numpy.ones((self.height, self.width, 3))

    def paint(self, region, colour, gain=1.0):
        """Blends the colour in by the share of each pixel that the region covers."""
        if region.is_empty():
            return
        box = region.bbox()
        left = max(0, (box.left - self.origin.x) // self.step)
        bottom = max(0, (box.bottom - self.origin.y) // self.step)
        right = min(self.width, (box.right - self.origin.x) // self.step + 1)
        top = min(self.height, (box.top - self.origin.y) // self.step + 1)
        if right <= left or top <= bottom:
            return
        origin = self.origin + db.Vector(left * self.step, bottom * self.step)
        area = numpy.array(region.rasterize(origin, db.Vector(self.step, self.step), right - left, top - bottom))
        alpha = numpy.clip(area / float(self.step) ** 2 * gain, 0.0, 1.0)[:, :, None]
        window = self.pixels[bottom:top, left:right]
        self.pixels[bottom:top, left:right] = window * (1.0 - alpha) + alpha * (numpy.array(colour) / 255.0)

    def units(self, pixels):
        """A length in database units of so many pixels of a picture 1000 pixels wide."""
        return int(round(pixels * self.size * self.step))

    def write(self, path):
        image = numpy.flipud(numpy.clip(numpy.round(self.pixels * 255), 0, 255).astype(numpy.uint8))
        rows = image.reshape(self.height, self.width * 3)
        data = numpy.hstack([numpy.zeros((self.height, 1), numpy.uint8), rows]).tobytes()

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(data, 9)))
            handle.write(chunk(b"IEND", b""))


def read_keepout(path):
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "keepout":
            return db.DBox(*[float(value) for value in fields[1:5]])
    raise SystemExit("picture: no keepout line in %s" % path)


def macro_labels(def_path):
    """Short names of the SRAM instances (IB0, OB0) by DEF location in um."""
    labels = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+\S*u_(in|out)_bank(\d)\S*\s+RM_\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                kind = "IB" if match.group(1) == "in" else "OB"
                labels[(int(match.group(3)) / units, int(match.group(4)) / units)] = kind + match.group(2)
            if line.startswith("END COMPONENTS"):
                break
    return labels


def spare_cells(def_path):
    """Master, DEF location in um and orientation of every spare cell, by module number."""
    modules = {}
    units = 1000.0
    name = re.compile(r"^\s*-\s+spare_m(\d+)_\S+")
    pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            spare = name.match(line)
            if not spare:
                continue
            match = pattern.match(line)
            if not match:
                raise SystemExit("picture: no place for the spare cell in '%s'" % line.strip())
            master, x, y, orientation = match.groups()
            modules.setdefault(int(spare.group(1)), []).append((master, int(x) / units, int(y) / units, orientation))
    return modules


def read_change(path):
    """Spare cells that a change list uses and the nets that it wires, in the order given."""
    used = []
    nets = []
    patterns = (
        (re.compile(r"^use\s+(\S+)\s+as\s+\S.*$"), used),
        (re.compile(r"^net\s+(\S+)$"), nets),
        (re.compile(r"^move\s+\S+/\S+\s+from\s+\S+\s+to\s+(\S+)$"), nets),
    )
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for pattern, names in patterns:
            match = pattern.match(line)
            if match:
                if match.group(1) != "-" and match.group(1) not in names:
                    names.append(match.group(1))
                break
        else:
            raise SystemExit("picture: line %d of %s is not a use, net or move line: %s" % (number, path, line))
    if not used and not nets:
        raise SystemExit("picture: %s names no spare and no net" % path)
    return used, nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def placed_cells(def_path, names):
    """Master, DEF location in um and orientation of the named instances."""
    cells = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match and unescape(match.group(1)) in names:
                name, master, x, y, orientation = match.groups()
                cells[unescape(name)] = (master, int(x) / units, int(y) / units, orientation)
    missing = [name for name in names if name not in cells]
    if missing:
        raise SystemExit("picture: spare %s of the change is not placed in %s" % (", ".join(missing), def_path))
    return [cells[name] for name in names]


def net_routes(def_path, names):
    """Wire segments and via locations in um of the named nets, from the DEF's regular wiring."""
    wanted = set(names)
    statements = {}
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                break
        current = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            fields = line.split()
            if fields and fields[0] == "-":
                name = unescape(fields[1])
                current = statements.setdefault(name, []) if name in wanted else None
            if current is not None:
                current.extend(fields)

    routes = {}
    for name in names:
        if name not in statements:
            raise SystemExit("picture: net %s of the change is not in %s" % (name, def_path))
        tokens = statements[name]
        wires = []
        vias = []
        routing = False
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "+":
                routing = tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                index += 2 if routing else 1
                point = None
            elif not routing or token == ";":
                continue
            elif token == "NEW":
                index += 1
                point = None
            elif token == "TAPER":
                continue
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
            elif token == "RECT":
                index += 6
            elif token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                if virtual:
                    index += 1
                end = tokens.index(")", index)
                values = tokens[index:end]
                index = end + 1
                if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                    raise SystemExit("picture: cannot read the point ( %s ) of net %s" % (" ".join(values), name))
                x = point[0] if values[0] == "*" else int(values[0]) / units
                y = point[1] if values[1] == "*" else int(values[1]) / units
                if point is not None and not virtual and (x, y) != point:
                    wires.append((point, (x, y)))
                point = (x, y)
            else:
                if point is None:
                    raise SystemExit("picture: via %s of net %s has no location" % (token, name))
                vias.append(point)
        if not wires:
            raise SystemExit("picture: net %s of the change has no routed segment in %s" % (name, def_path))
        routes[name] = (wires, vias)
    return routes


def find_layer(layout, number):
    index = layout.find_layer(*number)
    if index is None:
        raise SystemExit("picture: layer %d/%d is missing from the GDS" % number)
    return index


def collect(layout, top, labels):
    """Regions of the drawing layers and the SRAM names with their centres."""
    regions = {}

    # cells and macros
    boundary = find_layer(layout, BOUNDARY)
    cells = db.Region()
    filler = db.Region()
    macros = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("RM_IHPSG13"):
            macros.append(instance)
        elif name.startswith("sg13g2_"):
            # a cell is drawn by its abutment box, because its n-well reaches 0.24 um past it
            box = instance.cell.bbox(boundary)
            box = (instance.cell.bbox() if box.empty() else box).transformed(instance.cplx_trans)
            (filler if name.startswith("sg13g2_fill") else cells).insert(box)
    if len(macros) != 8:
        raise SystemExit("picture: %d SRAM instances in the GDS, not 8" % len(macros))
    regions["filler"] = filler.merged()
    regions["cells"] = cells.merged()
    regions["sram"] = db.Region([instance.bbox() for instance in macros])

    names = []
    for instance in macros:
        if not labels:
            break
        # a DEF location is the lower left of the abstract, which lies slightly inside the GDS cell
        corner = instance.dbbox().p1
        origin, label = min(labels.items(), key=lambda item: corner.distance(db.DPoint(*item[0])))
        if corner.distance(db.DPoint(*origin)) > 1.0:
            raise SystemExit("picture: no DEF instance at the SRAM corner %s" % corner)
        names.append((label, instance.dbbox().center()))

    # rails, routing and grid
    regions["rails"] = db.Region(top.shapes(find_layer(layout, METAL1)))
    for key, number in (("metal2", METAL2), ("metal3", METAL3), ("metal4", METAL4), ("topmetal1", TOPMETAL1)):
        regions[key] = db.Region(top.shapes(find_layer(layout, number))).merged()
    metal5 = db.Region(top.shapes(find_layer(layout, METAL5)))
    metal5.merged_semantics = False
    grid = metal5.with_bbox_min(int(round(GRID_WIDTH / layout.dbu)), None, False)
    regions["metal5_grid"] = grid.merged()
    regions["metal5"] = (metal5 - grid).merged()
    return regions, names


def cell_box(layout, sizes, master, x, y, orientation):
    """The abutment box of a cell placed at a DEF location, or None for a master missing from the GDS."""
    if master not in sizes:
        cell = layout.cell(master)
        if cell is None:
            return None
        extent = cell.dbbox(find_layer(layout, BOUNDARY))
        sizes[master] = cell.dbbox() if extent.empty() else extent
    width, height = sizes[master].width(), sizes[master].height()
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def module_boxes(layout, modules):
    """A box around the cells of each spare module, from the cells' abutment boxes."""
    sizes = {}
    boxes = []
    for number, cells in sorted(modules.items()):
        box = db.DBox()
        for master, x, y, orientation in cells:
            extent = cell_box(layout, sizes, master, x, y, orientation)
            if extent is None:
                raise SystemExit("picture: spare module %d has a %s, which is not in the GDS" % (number, master))
            box += extent
        boxes.append(box.to_itype(layout.dbu))
    return boxes


def change_marks(layout, def_path, change_path):
    """Boxes of the used spares and paths of the changed nets, in database units, with each net's length."""
    used, nets = read_change(change_path)
    sizes = {}
    boxes = []
    for name, (master, x, y, orientation) in zip(used, placed_cells(def_path, used)):
        box = cell_box(layout, sizes, master, x, y, orientation)
        if box is None:
            raise SystemExit("picture: spare %s is a %s, which is not in the GDS" % (name, master))
        boxes.append(box.to_itype(layout.dbu))

    wires = []
    vias = []
    lengths = {}
    for name, (segments, points) in net_routes(def_path, nets).items():
        lengths[name] = sum(((end[0] - start[0]) ** 2 + (end[1] - start[1]) ** 2) ** 0.5 for start, end in segments)
        for start, end in segments:
            wires.append((db.DPoint(*start).to_itype(layout.dbu), db.DPoint(*end).to_itype(layout.dbu)))
        vias += [db.DPoint(*point).to_itype(layout.dbu) for point in points]
    return {"used": used, "boxes": boxes, "wires": wires, "vias": vias, "lengths": lengths}


def text(canvas, string, height, x, y, align="left"):
    """Text whose height is given in the pixels of canvas.units, centred vertically on y."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, canvas.dbu, canvas.units(height) * canvas.dbu / generator.dheight())
    box = region.bbox()
    left = x - box.left - (box.width() // 2 if align == "centre" else 0)
    return region.moved(left, y - box.bottom - box.height() // 2)


def frame(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


def hatch(box, spacing, width):
    lines = db.Region()
    for offset in range(-box.height(), box.width(), spacing):
        start = db.Point(box.left + offset, box.bottom)
        end = db.Point(box.left + offset + box.height(), box.top)
        lines.insert(db.Path([start, end], width).polygon())
    return lines & db.Region(box)


def line(start, end, width):
    return db.Path([start, end], width, width // 2, width // 2).polygon()


def render(regions, names, spares, die, keepout, width, dbu, change=None):
    # labels and legend keep their share of the picture at every width
    size = width / 1000.0
    margin = 14 * size
    legend = LEGEND + ([CHANGE_LEGEND] if change else [])
    legend_height = (22 + 24 * len(legend)) * size
    scale = die.width() / (width - 2 * margin)
    window = db.DBox(die.left - margin * scale, die.bottom - (margin + legend_height) * scale,
                     die.right + margin * scale, die.top + margin * scale)
    canvas = Canvas(window, width, dbu, size)
    die_box = die.to_itype(dbu)
    keepout_box = keepout.to_itype(dbu)

    # placement and macros
    canvas.paint(regions["filler"], COLOURS["filler"])
    canvas.paint(regions["cells"], COLOURS["cells"])
    # rails are drawn only where a pixel is about a third of the 3.78 um row, because coarser pixels alias them
    # into bands
    if canvas.scale < 1.3:
        canvas.paint(regions["rails"], COLOURS["rails"])
    canvas.paint(regions["sram"], COLOURS["sram"])

    # routing and grid
    for key in ("metal2", "metal3", "metal4", "metal5"):
        canvas.paint(regions[key], COLOURS[key], WIRE_GAIN[key])
    canvas.paint(regions["metal5_grid"], COLOURS["metal5_grid"])
    canvas.paint(regions["topmetal1"], COLOURS["topmetal1"])

    # outlines and labels
    sram_frame = db.Region()
    for box in regions["sram"].each():
        sram_frame += frame(box.bbox(), canvas.units(1))
    canvas.paint(sram_frame, COLOURS["sram_frame"])
    spare_frame = db.Region()
    for box in spares:
        spare_frame += frame(box.enlarged(canvas.units(1.5), canvas.units(1.5)), canvas.units(1.5))
    canvas.paint(spare_frame, COLOURS["spares"])
    canvas.paint(hatch(keepout_box, canvas.units(9), canvas.units(1.2)), COLOURS["keepout"])
    canvas.paint(frame(keepout_box, canvas.units(2)), COLOURS["keepout"])
    canvas.paint(frame(die_box.enlarged(canvas.units(2), canvas.units(2)), canvas.units(2)), COLOURS["outline"])
    label_height = 15
    sram_text = db.Region()
    for label, centre in names:
        point = centre.to_itype(dbu)
        sram_text += text(canvas, label, label_height, point.x, point.y, "centre")
    canvas.paint(sram_text, COLOURS["sram_text"])
    centre = keepout_box.center()
    label = text(canvas, "PLL keep-out", label_height, centre.x, centre.y, "centre")
    canvas.paint(db.Region(label.bbox().enlarged(canvas.units(6), canvas.units(5))), (0xff, 0xff, 0xff))
    canvas.paint(label, COLOURS["keepout"])

    # marks of the change
    if change:
        wire = canvas.units(CHANGED_WIDTH)
        halo = wire + 2 * canvas.units(HALO_WIDTH)
        paths = {}
        for stroke in (halo, wire):
            paths[stroke] = db.Region([line(start, end, stroke) for start, end in change["wires"]])
            paths[stroke] += db.Region([db.Box(point, point).enlarged(stroke // 2) for point in change["vias"]])
        canvas.paint(paths[halo].merged(), COLOURS["halo"])
        # the used spares go over the halo of their own wiring, which would hide them
        grow = int(round(USED_MARGIN / dbu))
        used = db.Region([box.enlarged(grow, grow) for box in change["boxes"]]).merged()
        canvas.paint(used, COLOURS["used"])
        canvas.paint(used - used.sized(-canvas.units(1)), COLOURS["outline"])
        canvas.paint(paths[wire].merged(), COLOURS["changed"])

    # legend and scale bar
    legend_text = db.Region()
    swatch = canvas.units(15)
    for row, items in enumerate(legend):
        y = die_box.bottom - canvas.units(22 + 24 * row)
        x = die_box.left
        for key, name in items:
            if key == "spares" and not spares:
                continue
            box = db.Box(x, y - swatch // 2, x + int(swatch * 1.6), y + swatch // 2)
            if key == "spares":
                canvas.paint(frame(box, canvas.units(2)), COLOURS[key])
            elif key == "keepout":
                canvas.paint(hatch(box, canvas.units(5), canvas.units(1.2)), COLOURS[key])
                canvas.paint(frame(box, canvas.units(1.5)), COLOURS[key])
            elif key == "used":
                canvas.paint(db.Region(box), COLOURS[key])
                canvas.paint(frame(box, canvas.units(1)), COLOURS["outline"])
            elif key == "changed":
                wire = canvas.units(CHANGED_WIDTH)
                halo = wire + 2 * canvas.units(HALO_WIDTH)
                start, end = db.Point(box.left, y), db.Point(box.right, y)
                for stroke, colour in ((halo, COLOURS["halo"]), (wire, COLOURS[key])):
                    canvas.paint(db.Region(db.Path([start, end], stroke).polygon()), colour)
            else:
                canvas.paint(db.Region(box), COLOURS[key])
                if key == "sram":
                    canvas.paint(frame(box, canvas.units(1)), COLOURS["sram_frame"])
            words = text(canvas, name, 12, box.right + canvas.units(7), y)
            legend_text += words
            x = words.bbox().right + canvas.units(20)
    length = 500
    y = die_box.bottom - canvas.units(46)
    bar = db.Box(die_box.right - int(length / dbu), y - canvas.units(2), die_box.right, y + canvas.units(2))
    legend_text += db.Region(bar)
    legend_text += db.Region(db.Box(bar.left, y - canvas.units(6), bar.left + canvas.units(2), y + canvas.units(6)))
    legend_text += db.Region(db.Box(bar.right - canvas.units(2), y - canvas.units(6), bar.right, y + canvas.units(6)))
    words = text(canvas, "%d um" % length, 12, 0, y)
    legend_text += words.moved(bar.left - canvas.units(10) - words.bbox().right, 0)
    canvas.paint(legend_text, COLOURS["text"])
    return canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--floorplan", required=True, help="the flow's floorplan summary, for the keep-out")
    parser.add_argument("--def", dest="def_path", help="the routed DEF, for the SRAM names and the spare modules")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--large", help="a second, larger picture")
    parser.add_argument("--large-width", type=int, default=2400)
    parser.add_argument("--change", help="a change list, whose used spares and new wiring are marked")
    args = parser.parse_args()
    if args.change and not args.def_path:
        parser.error("--change needs --def for the spares' places and the nets' routes")
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    boundary = list(top.shapes(find_layer(layout, BOUNDARY)).each())
    die = boundary[0].dbbox() if boundary else top.dbbox()
    keepout = read_keepout(args.floorplan)
    labels = macro_labels(args.def_path) if args.def_path else {}
    if args.def_path and len(labels) != 8:
        print("picture: %d SRAM instances named in %s, not 8" % (len(labels), args.def_path))
        return 1
    regions, names = collect(layout, top, labels)
    spares = module_boxes(layout, spare_cells(args.def_path)) if args.def_path else []
    change = change_marks(layout, args.def_path, args.change) if args.change else None

    # the keep-out must stay empty, or the picture would hide a fault under its hatch
    keepout_region = db.Region(keepout.to_itype(layout.dbu))
    for key in ("cells", "filler", "rails", "metal2", "metal3", "metal4", "metal5", "metal5_grid", "topmetal1"):
        inside = regions[key] & keepout_region
        if not inside.is_empty():
            print("picture: %s has %d shapes inside the keep-out, such as %s" %
                  (key, inside.count(), inside.bbox().to_dtype(layout.dbu)))
            return 1

    outputs = [(args.out, args.width)] + ([(args.large, args.large_width)] if args.large else [])
    for path, width in outputs:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        canvas = render(regions, names, spares, die, keepout, width, layout.dbu, change)
        canvas.write(path)
        print("picture: %s, %d x %d px, %.2f um per px, %d kB" %
              (path, canvas.width, canvas.height, canvas.scale, os.path.getsize(path) // 1024))
    print("picture: %d spare modules marked" % len(spares))
    if change:
        for name, length in change["lengths"].items():
            print("picture: changed net %s, %.1f um routed" % (name, length))
        print("picture: %d used spares and %d changed nets marked, %.1f um routed in all" %
              (len(change["used"]), len(change["lengths"]), sum(change["lengths"].values())))
    print("picture: %.1f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
