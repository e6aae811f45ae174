#!/usr/bin/env python3
"""Clears the keep-out from the obstructions of the block's abstract, which carries the routing blockages."""

import argparse
import re


def keepout(floorplan):
    for line in open(floorplan):
        words = line.split()
        if words and words[0] == "keepout":
            return [float(value) for value in words[1:5]]
    raise SystemExit("clear_keepout: no keepout line in %s" % floorplan)


def pieces(rect, box):
    x1, y1, x2, y2 = rect
    kx1, ky1, kx2, ky2 = box
    if x2 <= kx1 or x1 >= kx2 or y2 <= ky1 or y1 >= ky2:
        return [rect]
    # the keep-out touches the die's east and south edges, so a rectangle keeps its west and north parts
    kept = []
    if x1 < kx1:
        kept.append((x1, y1, kx1, y2))
    if y2 > ky2:
        kept.append((max(x1, kx1), ky2, x2, y2))
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--floorplan", required=True)
    args = parser.parse_args()
    box = keepout(args.floorplan)
    rect = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
    out = []
    in_obstructions = False
    removed = 0
    for line in open(args.lef).read().splitlines():
        if line.strip() == "OBS":
            in_obstructions = True
        elif in_obstructions and line.strip() == "END":
            in_obstructions = False
        match = rect.match(line) if in_obstructions else None
        if not match:
            out.append(line)
            continue
        indent = match.group(1)
        shape = tuple(float(value) for value in match.groups()[1:])
        kept = pieces(shape, box)
        if kept != [shape]:
            removed += 1
        for x1, y1, x2, y2 in kept:
            out.append("%sRECT %.3f %.3f %.3f %.3f ;" % (indent, x1, y1, x2, y2))
    open(args.lef, "w").write("\n".join(out) + "\n")
    print("clear_keepout: %d obstructions cut back from the keep-out %s" % (removed, box))


if __name__ == "__main__":
    main()
