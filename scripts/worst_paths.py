#!/usr/bin/env python3
"""Lists the worst paths of the sign-off's timing reports as table rows for a run record."""

import argparse
import re
import sys

UNITS = [
    (r"u_datapath\.u_mul_tree\.g_lane\[(\d+)\]", "lane {0}"),
    (r"u_datapath\.u_mul_tree\.g_group\[(\d+)\]\.u_renorm", "renormalizer {0}"),
    (r"u_datapath\.u_operand_mux\.u_input_norm", "input renormalization"),
    (r"u_datapath\.u_operand_mux", "operand mux"),
    (r"u_datapath\.u_packer", "packer"),
    (r"u_datapath\.u_recip", "reciprocal"),
    (r"u_datapath\.u_store", "store"),
    (r"u_datapath", "datapath"),
    (r"u_input_banks\.u_in_bank(\d)", "input bank {0}"),
    (r"u_output_banks\.u_out_bank(\d)", "output bank {0}"),
    (r"u_(\w+?)\.", "{0}"),
]


def unit(name):
    if "(input port" in name or "(output port" in name or re.fullmatch(r"[a-z_]+(\[\d+\])?", name):
        return "port"
    for pattern, label in UNITS:
        found = re.match(pattern, name)
        if found:
            return label.format(*found.groups())
    return "top"


def paths(path):
    text = open(path).read()
    blocks = re.split(r"\n(?=Startpoint:)", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint:"):
            continue
        start = re.search(r"^Startpoint:\s+(.*)$", block, re.M).group(1).strip()
        end = re.search(r"^Endpoint:\s+(.*)$", block, re.M).group(1).strip()
        group = re.search(r"^Path Group:\s+(.+?)\s*$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not group or not slack:
            raise SystemExit("%s: a path without a group or a slack line" % path)
        found.append((float(slack.group(1)), group.group(1), start, end))
    if not found:
        raise SystemExit("%s: no paths" % path)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+", help="setup.rpt or hold.rpt of a mode and corner")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--group", help="path group to list, default every group")
    args = parser.parse_args()
    for report in args.report:
        print(report)
        listed = [entry for entry in paths(report) if args.group in (None, entry[1])]
        for slack, group, start, end in listed[:args.count]:
            start_name = start.split(" ")[0]
            end_name = end.split(" ")[0]
            print("%+.3f  %-14s %s (%s) -> %s (%s)" % (slack, group, start_name, unit(start_name), end_name,
                                                   unit(end_name)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
