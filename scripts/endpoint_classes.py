#!/usr/bin/env python3
"""Setup endpoints under a slack bound, tabled by class: count, worst slack and total."""

import argparse
import re
import sys

# first match wins: class, startpoint pattern, endpoint pattern
CLASSES = [
    ("north inputs to BIST bus registers", r"^bist_", r"^u_bist\."),
    ("BIST bus to SRAMs", r"^u_bist\.", r"u_ram\b|\.u_ram\.|RM_IHPSG13|/(A|B)_"),
    ("BIST bus, other", r"^u_bist\.", r""),
    ("bank read register to input normalizer", r"u_input_banks\..*brr_q", r"u_input_norm\."),
    ("stage bias to packer", r"u_sequencer\.stage_bias", r"u_packer\."),
    ("operand select to lane stage 1", r"\.select_q", r"\.pair_(sum|carry)\["),
    ("input normalizer to lane stage 1", r"u_input_norm\.", r"\.pair_(sum|carry)\["),
    ("lane stage 1, other", r"", r"u_mul_tree\.g_lane\[\d+\]\.pair_(sum|carry)\["),
    ("lane stage 2", r"", r"u_mul_tree\.g_lane\[\d+\]\.(accumulator|length|g_newton\.x1)\["),
    ("renormalizers", r"", r"u_mul_tree\.g_group\["),
    ("reciprocal", r"", r"u_recip\."),
    ("packer", r"", r"u_packer\."),
    ("store chains", r"", r"u_store\."),
    ("input ports", r"^[a-z_]+(\[\d+\])?$", r""),
    ("output ports", r"", r"^[a-z_]+(\[\d+\])?$"),
]


def lane(name):
    found = re.search(r"g_lane\[(\d+)\]", name)
    return found.group(1) if found else None


def read(path):
    rows = []
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "slack"]:
            raise ValueError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            rows.append((fields[0].replace("\\", ""), fields[1].replace("\\", ""), float(fields[2])))
    return rows


def classify(end, start):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    module = re.sub(r"\[\d+\]", "", end).split(".")
    return "other, %s" % ".".join(module[:2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", nargs="+", help="endpoint lists (endpoint, startpoint, slack), one a mode")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound (ns); totals count negative slack")
    parser.add_argument("--by-lane", action="store_true", help="split the lane classes by lane")
    arguments = parser.parse_args()
    try:
        for path in arguments.endpoints:
            rows = [row for row in read(path) if row[2] < arguments.below]
            table = {}
            for end, start, slack in rows:
                name = classify(end, start)
                if arguments.by_lane and lane(end) is not None and "lane" in name:
                    name = "%s, lane %s" % (name, lane(end))
                entry = table.setdefault(name, [0, float("inf"), 0.0])
                entry[0] += 1
                entry[1] = min(entry[1], slack)
                entry[2] += min(slack, 0.0)
            print("%s: %d endpoints under %.3f ns" % (path, len(rows), arguments.below))
            print("%-48s %6s %8s %9s" % ("class", "count", "worst", "total"))
            for name, (count, worst, total) in sorted(table.items(), key=lambda item: item[1][1]):
                print("%-48s %6d %8.3f %9.3f" % (name, count, worst, total))
            print()
    except (ValueError, OSError) as error:
        sys.exit("FAIL %s" % error)


if __name__ == "__main__":
    main()
