#!/usr/bin/env python3
"""Four-state simulation of a netlist through reset: no control output may stay unknown."""

import argparse
import os
import re
import sys

from scan_shift import simulate

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "xstate", "minv_xstate_tb.sv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized or placed netlist")
    parser.add_argument("--simulate", required=True, help="command that compiles and runs a simulation")
    parser.add_argument("--out", required=True, help="build folder")
    arguments = parser.parse_args()

    status, lines, log = simulate(arguments.simulate, [], arguments.netlist, BENCH, arguments.out, "xstate")
    summary = None
    for line in lines:
        if line.startswith("xstate:"):
            print(line)
        found = re.match(r"xstate: (\d+) cycles checked, (\d+) with .*, (\d+) with .*, (\d+) in reset", line)
        if found:
            summary = [int(value) for value in found.groups()]
    if summary and any(summary[1:]):
        print("FAIL outputs unknown or not zero after reset, see %s" % log)
        return 1
    if status != 0 or summary is None:
        print("FAIL the simulation ended with status %d%s, see %s"
              % (status, "" if summary else " and no summary", log))
        return 1
    print("PASS s_axis_tready and status_* known, bist_dout zero, for %d cycles from the internal reset" % summary[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
