#!/usr/bin/env python3
"""Worst setup slack of each unit at the slow corner, over the func and bist modes, from the sign-off's
per-endpoint timing facts (timing/MODE/slow_1p08V_125C/sta.tsv of each grade's sign-off folder), as a
reStructuredText table."""

import argparse
import os
import re
import sys

MODES = ("func", "bist")
CORNER = "slow_1p08V_125C"

# unit of an endpoint, by the longest prefix of its instance name; an endpoint that no prefix
# matches stops the script, so a new module must get a row here before the table is written
UNITS = [
    ("sequencer", ["u_sequencer."]),
    ("stream input", ["u_stream_in."]),
    ("status", ["u_status."]),
    ("read port", ["u_read_port."]),
    ("reset synchronizer", ["u_reset_sync."]),
    ("BIST bus", ["u_bist."]),
    ("input banks", ["u_input_banks."]),
    ("output banks", ["u_output_banks."]),
    ("packer", ["u_datapath.u_packer."]),
    ("group renormalizers", ["u_datapath.u_mul_tree.g_group.u_renorm."]),
    ("lanes", ["u_datapath.u_mul_tree."]),
    ("input normalizer", ["u_datapath.u_operand_mux.u_input_norm."]),
    ("operand muxes", ["u_datapath.u_operand_mux."]),
    ("reciprocal", ["u_datapath.u_recip."]),
    ("store", ["u_datapath.u_store."]),
    ("datapath control", ["u_datapath."]),
    ("spare modules", ["spare_"]),
    ("gating checks on unnamed cells", ["_"]),
]


def fail(message):
    print("unit_slack: " + message, file=sys.stderr)
    sys.exit(1)


def unit_of(endpoint):
    endpoint = re.sub(r"\[\d+\]", "", endpoint)
    best = None
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if endpoint.startswith(prefix) and (best is None or len(prefix) > len(best[1])):
                best = (unit, prefix)
    return best[0] if best else None


def worst_by_unit(folder):
    """{unit: (slack, endpoint, startpoint, mode)} of the worst setup path into each unit"""
    worst = {}
    for mode in MODES:
        path = os.path.join(folder, "timing", mode, CORNER, "sta.tsv")
        if not os.path.exists(path):
            fail("no %s" % path)
        endpoints = 0
        with open(path) as facts:
            for number, line in enumerate(facts, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "max" or "setup" not in fields[2:4]:
                    continue
                if fields[2] == "output":
                    continue
                if len(fields) < 7:
                    fail("%s line %d: %d fields, 7 expected" % (path, number, len(fields)))
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail("%s line %d: slack %r is not a number" % (path, number, fields[4]))
                endpoint, startpoint = fields[5], fields[6]
                unit = unit_of(endpoint)
                if unit is None:
                    fail("%s line %d: endpoint %s is in no unit" % (path, number, endpoint))
                endpoints += 1
                if unit not in worst or slack < worst[unit][0]:
                    worst[unit] = (slack, endpoint, startpoint, mode)
        if endpoints == 0:
            fail("%s holds no setup slack" % path)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow-grade", required=True, help="the 130 MHz grade's sign-off folder")
    parser.add_argument("--fast-grade", required=True, help="the 120 MHz grade's sign-off folder")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    at_130 = worst_by_unit(args.slow_grade)
    at_120 = worst_by_unit(args.fast_grade)
    for unit, _ in UNITS:
        if (unit in at_130) != (unit in at_120):
            fail("unit %s has endpoints at one grade only" % unit)

    print(".. list-table:: %s" % args.title)
    print("   :header-rows: 1\n")
    for heading in ("unit", "7.692 ns (ns)", "8.333 ns (ns)", "worst path at 7.692 ns"):
        print("   * - " + heading if heading == "unit" else "     - " + heading)
    for unit, _ in UNITS:
        if unit not in at_130:
            continue
        slack, endpoint, startpoint, mode = at_130[unit]
        print("   * - %s" % unit)
        print("     - %+.3f" % slack)
        print("     - %+.3f" % at_120[unit][0])
        print("     - ``%s`` to ``%s`` (%s)" % (startpoint, endpoint, mode))


if __name__ == "__main__":
    main()
