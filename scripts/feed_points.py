#!/usr/bin/env python3
"""Writes a sign-off configuration that feeds the supplies at chosen points of the block's TopMetal1 pins."""

import argparse
import json
import re
import sys
import tomllib

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def pins_section(path):
    units, die, body = None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                body = []
            elif words[:2] == ["END", "PINS"]:
                break
            elif body is not None:
                body.append(line)
    if units is None or die is None or not body:
        sys.exit(f"error: {path} lacks UNITS, DIEAREA or a PINS section")
    return units, [value / units for value in die], " ".join(body)


def supply_shapes(path, layer):
    units, die, text = pins_section(path)
    shapes = {}
    for statement in text.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-" or "USE" not in words:
            continue
        use = words[words.index("USE") + 1]
        if use not in ("POWER", "GROUND"):
            continue
        net = words[words.index("NET") + 1]

        # ports and their placement
        ports, boxes, index = [], [], 0
        while index < len(words):
            word = words[index]
            if word == "PORT" and boxes:
                ports.append([boxes, None])
                boxes = []
            elif word == "LAYER":
                boxes.append((words[index + 1], [float(value) for value in words[index + 2:index + 6]]))
                index += 5
            elif word in ("FIXED", "PLACED", "COVER"):
                origin = (float(words[index + 1]), float(words[index + 2]))
                ports.append([boxes, (origin, words[index + 3])])
                boxes = []
                index += 3
            index += 1
        if boxes:
            sys.exit(f"error: pin {words[1]} has shapes after its last placement")

        for boxes, place in ports:
            if place is None:
                sys.exit(f"error: pin {words[1]} of {net} has an unplaced port")
            (origin_x, origin_y), orient = place
            if orient not in ORIENTATIONS:
                sys.exit(f"error: pin {words[1]} has an unknown orientation {orient}")
            for name, (x0, y0, x1, y1) in boxes:
                if name != layer:
                    continue
                corners = [ORIENTATIONS[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = sorted(origin_x + x for x, _ in corners)
                ys = sorted(origin_y + y for _, y in corners)
                shapes.setdefault(net, []).append((xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
    if not shapes:
        sys.exit(f"error: {path} has no supply pin on {layer}")
    return die, shapes


def strap_rows(die, pitch, offset):
    low, high = die[1], die[3]
    if pitch <= 0:
        sys.exit("error: the strap pitch must be positive")
    if pitch > high - low:
        sys.exit(f"error: a strap pitch of {pitch:g} um is larger than the die height of {high - low:g} um, "
                 "so the feed would depend on where the chip places the block")
    if not 0 <= offset < pitch:
        sys.exit(f"error: the strap offset must lie in [0, {pitch:g}) um")
    count = int((high - low - offset) // pitch) + 1
    return [low + offset + index * pitch for index in range(count)]


def feed_points(die, shapes, layer, pitch, offset, ends):
    rows = None if ends else strap_rows(die, pitch, offset)
    sources = {}
    for net, boxes in sorted(shapes.items()):
        points = []
        for x0, y0, x1, y1 in sorted(boxes):
            width = x1 - x0
            if y1 - y0 <= width:
                sys.exit(f"error: the {layer} pin of {net} at x = {x0:g} um is not a vertical stripe")
            x = round((x0 + x1) / 2, 3)

            # a point becomes a square one stripe wide, so the ends sit half a width inside
            if ends:
                crossing = [y0 + width / 2, y1 - width / 2]
            else:
                crossing = [y for y in rows if y0 <= y <= y1]
            if not crossing:
                print(f"warning: no strap crosses the {layer} stripe of {net} at x = {x:g} um", file=sys.stderr)
            points += [[layer, x, round(y, 3)] for y in crossing]
        if not points:
            sys.exit(f"error: no feed point falls on {net}")
        sources[net] = points
    return sources


def key(name):
    return name if re.fullmatch(r"[A-Za-z0-9_-]+", name) else json.dumps(name)


def value(item):
    if isinstance(item, bool):
        return "true" if item else "false"
    if isinstance(item, (int, float)):
        return repr(item)
    if isinstance(item, str):
        return json.dumps(item)
    if isinstance(item, list):
        return "[" + ", ".join(value(entry) for entry in item) + "]"
    if isinstance(item, dict):
        return "{ " + ", ".join(f"{key(name)} = {value(entry)}" for name, entry in item.items()) + " }"
    raise TypeError(f"no TOML form for {item!r}")


def table(lines, name, body, header):
    nested = {}
    if not header.startswith("[[") and all(isinstance(entry, dict) for entry in body.values()):
        for field, entry in body.items():
            table(lines, f"{name}.{key(field)}", entry, f"[{name}.{key(field)}]")
        return
    lines += ["", header]
    for field, entry in body.items():
        if isinstance(entry, dict) and header.startswith("[") and not header.startswith("[["):
            nested[field] = entry
        elif isinstance(entry, list) and len(entry) > 8:
            lines.append(f"{key(field)} = [")
            lines += [f"  {value(row)}," for row in entry]
            lines.append("]")
        else:
            lines.append(f"{key(field)} = {value(entry)}")
    for field, entry in nested.items():
        table(lines, f"{name}.{key(field)}", entry, f"[{name}.{key(field)}]")


def toml_text(document):
    lines = [f"{key(name)} = {value(entry)}" for name, entry in document.items()
             if not isinstance(entry, dict) and not (isinstance(entry, list) and entry and isinstance(entry[0], dict))]
    for name, entry in document.items():
        if isinstance(entry, dict):
            table(lines, key(name), entry, f"[{key(name)}]")
        elif isinstance(entry, list) and entry and isinstance(entry[0], dict):
            for row in entry:
                table(lines, key(name), row, f"[[{key(name)}]]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--config", default="signoff/minv.toml", help="the sign-off configuration to copy")
    parser.add_argument("--out", required=True, help="the configuration to write")
    parser.add_argument("--layer", default="TopMetal1")
    feed = parser.add_mutually_exclusive_group(required=True)
    feed.add_argument("--pitch", type=float, help="pitch of the chip's horizontal TopMetal2 straps, in um")
    feed.add_argument("--ends", action="store_true", help="feed each stripe at its north and south ends only")
    parser.add_argument("--offset", type=float, help="first strap above the die's south edge, in um (default: half the pitch)")
    arguments = parser.parse_args()

    die, shapes = supply_shapes(arguments.def_file, arguments.layer)
    pitch = arguments.pitch or 0.0
    offset = pitch / 2 if arguments.offset is None else arguments.offset
    sources = feed_points(die, shapes, arguments.layer, pitch, offset, arguments.ends)

    with open(arguments.config, "rb") as stream:
        config = tomllib.load(stream)
    config.pop("name", None)
    config.setdefault("power", {})["sources"] = sources
    with open(arguments.out, "w") as stream:
        stream.write(toml_text(config))

    for net, points in sources.items():
        stripes = len({point[1] for point in points})
        print(f"{net}: {len(points)} feed points on {stripes} of {len(shapes[net])} {arguments.layer} stripes")


if __name__ == "__main__":
    main()
