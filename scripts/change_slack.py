#!/usr/bin/env python3
"""Setup and hold slack at a change's endpoints, from the sign-off's per-endpoint timing facts of the base
and of the change (timing/MODE/CORNER/sta.tsv in each sign-off folder), as a reStructuredText table."""

import argparse
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def endpoint_slacks(path, endpoints):
    """{(endpoint, side): (slack, startpoint)} of the worst path to each endpoint pin; side is max or min."""
    if not os.path.exists(path):
        raise SystemExit("change slack: no %s" % path)
    found = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in ("setup", "hold"):
                continue
            if len(fields) < 7:
                raise SystemExit("change slack: %s line %d: %d fields, 7 expected" % (path, number, len(fields)))
            side, slack, endpoint, startpoint = fields[1], fields[4], fields[5], fields[6]
            if endpoint not in endpoints:
                continue
            try:
                value = float(slack)
            except ValueError:
                raise SystemExit("change slack: %s line %d: slack %r is not a number" % (path, number, slack))
            key = (endpoint, side)
            if key not in found or value < found[key][0]:
                found[key] = (value, startpoint)
    for endpoint in endpoints:
        for side in ("max", "min"):
            if (endpoint, side) not in found:
                raise SystemExit("change slack: %s holds no %s slack of %s" % (path, side, endpoint))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's sign-off folder")
    parser.add_argument("--change", required=True, help="the change's sign-off folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--title", required=True)
    parser.add_argument("endpoints", nargs="+")
    args = parser.parse_args()

    tables = {}
    for side in ("base", "change"):
        folder = getattr(args, side)
        for corner, name in CORNERS.items():
            tables[side, corner] = endpoint_slacks(os.path.join(folder, "timing", args.mode, name, "sta.tsv"),
                                                   args.endpoints)

    print(".. list-table:: %s" % args.title)
    print("   :header-rows: 1\n")
    for heading in ("endpoint", "setup, slow (base)", "setup, slow (change)", "hold, fast (base)",
                    "hold, fast (change)", "start of the change's worst setup path"):
        print("   %s %s" % ("* -" if heading == "endpoint" else "  -", heading))
    for endpoint in args.endpoints:
        row = [endpoint,
               "%+.3f" % tables["base", "slow"][endpoint, "max"][0],
               "%+.3f" % tables["change", "slow"][endpoint, "max"][0],
               "%+.3f" % tables["base", "fast"][endpoint, "min"][0],
               "%+.3f" % tables["change", "fast"][endpoint, "min"][0],
               tables["change", "slow"][endpoint, "max"][1]]
        print("   * - ``%s``" % row[0])
        for cell in row[1:-1]:
            print("     - %s" % cell)
        print("     - ``%s``" % row[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
