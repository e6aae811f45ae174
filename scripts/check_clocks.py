#!/usr/bin/env python3
"""Clock insertion delay and skew at every corner; at the slow corner, the registers' window and the srams' early clock."""

import argparse
import os
import shlex
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
OFFSET_CORNER = "slow"
OFFSET_RANGE = (0.6, 1.0)
WINDOW_CORNER = "slow"
WINDOW_MAX = 0.30
MACRO_PINS = 24


def run_corner(arguments, corner, out):
    environment = dict(os.environ, CHECK_DB=os.path.abspath(arguments.db), CHECK_SDC=os.path.abspath(arguments.sdc),
                       CHECK_OUT=os.path.abspath(out), CHECK_CORNER=corner, CHECK_PARASITICS=arguments.parasitics,
                       CHECK_THREADS=str(arguments.threads))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")
    with open(out + ".log", "w") as log:
        status = subprocess.call(shlex.split(arguments.layout) + [script], stdout=log, stderr=subprocess.STDOUT,
                                 env=environment)
    if status != 0:
        raise ValueError("the %s corner's timing run stopped with status %d, see %s.log" % (corner, status, out))


def read_arrivals(path):
    """{kind: {pin: arrival}}, each arrival midway between early and late."""
    found = {"register": {}, "macro": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in found:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            found[fields[0]][fields[1]] = (float(fields[2]) + float(fields[3])) / 2
    if not found["register"]:
        raise ValueError("%s: no register clock pin" % path)
    if len(found["macro"]) != MACRO_PINS:
        raise ValueError("%s: %d sram clock pins, not %d" % (path, len(found["macro"]), MACRO_PINS))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", help="database with the clock tree")
    parser.add_argument("--sdc", help="functional constraints")
    parser.add_argument("--layout", help="command that runs a layout script")
    parser.add_argument("--parasitics", choices=["placement", "extract"], default="placement")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, help="folder of the arrival lists")
    parser.add_argument("--no-run", action="store_true", help="judge existing arrival lists")
    arguments = parser.parse_args()

    corners = {}
    try:
        for corner in CORNERS:
            path = os.path.join(arguments.out, "clock_%s.tsv" % corner)
            if not arguments.no_run:
                if not (arguments.db and arguments.sdc and arguments.layout):
                    parser.error("--db, --sdc and --layout are needed for a timing run")
                os.makedirs(arguments.out, exist_ok=True)
                run_corner(arguments, corner, path)
            corners[corner] = read_arrivals(path)
    except (ValueError, OSError) as error:
        sys.exit("FAIL %s" % error)

    print("arrival of the rising clock edge, midway between early and late (ns)")
    print("%-6s %-9s %5s %7s %7s %7s %7s %11s" % ("corner", "sinks", "pins", "min", "mean", "max", "skew",
                                                   "sram offset"))
    offsets = {}
    for corner in CORNERS:
        registers = list(corners[corner]["register"].values())
        macros = corners[corner]["macro"]
        mean = sum(registers) / len(registers)
        offsets[corner] = {pin: mean - arrival for pin, arrival in macros.items()}
        spread = offsets[corner].values()
        for kind, values, offset in (("registers", registers, ""),
                                     ("srams", list(macros.values()), "%.3f-%.3f" % (min(spread), max(spread)))):
            print("%-6s %-9s %5d %7.3f %7.3f %7.3f %7.3f %11s" % (corner, kind, len(values), min(values),
                                                                  sum(values) / len(values), max(values),
                                                                  max(values) - min(values), offset))

    failed = False
    registers = corners[WINDOW_CORNER]["register"]
    earliest = min(registers, key=registers.get)
    latest = max(registers, key=registers.get)
    window = registers[latest] - registers[earliest]
    print()
    print("register clock pins at the %s corner:" % WINDOW_CORNER)
    print("  earliest %-48s %6.3f" % (earliest, registers[earliest]))
    print("  latest   %-48s %6.3f" % (latest, registers[latest]))
    print("window %.3f ns, limit %.2f ns" % (window, WINDOW_MAX))
    if window > WINDOW_MAX:
        print("FAIL register clock arrivals spread over %.3f ns, more than %.2f ns" % (window, WINDOW_MAX))
        failed = True

    low, high = OFFSET_RANGE
    print()
    print("sram clock pins at the %s corner, early against the registers' mean by (ns):" % OFFSET_CORNER)
    outside = []
    for pin, offset in sorted(offsets[OFFSET_CORNER].items()):
        mark = ""
        if not low <= offset <= high:
            mark = "OUTSIDE"
            outside.append(pin)
        print("  %-48s %6.3f %s" % (pin, offset, mark))
    mean_offset = sum(offsets[OFFSET_CORNER].values()) / MACRO_PINS
    print("mean offset %.3f ns, planned %.1f to %.1f ns" % (mean_offset, low, high))
    if outside or not low <= mean_offset <= high:
        print("FAIL %d sram clock pins outside the planned offset" % len(outside))
        failed = True
    if failed:
        return 1
    print("PASS registers within %.2f ns, every sram clock pin early by %.1f to %.1f ns" % (WINDOW_MAX, low, high))
    return 0


if __name__ == "__main__":
    sys.exit(main())
