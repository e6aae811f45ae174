#!/usr/bin/env python3
"""The schedule package's LATENCY against the limit and against the scheduler's report.

That the latency is the same for every tone is checked at run time: an assertion in minv.sv holds each
second word's write to exactly LATENCY cycles after its tone's read, and the bench checks the write
cycle of every tone.
"""

import argparse
import re
import sys

LIMIT = 80


def package_constants(path):
    with open(path) as text:
        source = text.read()
    found = dict(re.findall(r"localparam\s+int\s+(MULTIPLIERS|INTERVAL|LATENCY)\s*=\s*(\d+)\s*;", source))
    missing = {"MULTIPLIERS", "INTERVAL", "LATENCY"} - set(found)
    if missing:
        raise ValueError("%s: no %s" % (path, ", ".join(sorted(missing))))
    return {name: int(value) for name, value in found.items()}


def report_constants(path):
    with open(path) as text:
        report = text.read()
    summary = re.search(r"^multipliers (\d+), interval (\d+), latency (\d+),", report, re.M)
    last_word = re.search(r"^\s*(\d+)\s+word 1 at the output banks \(LATENCY\)", report, re.M)
    if not summary or not last_word:
        raise ValueError("%s: no summary line or no critical path to the last word" % path)
    multipliers, interval, latency = (int(value) for value in summary.groups())
    if int(last_word.group(1)) != latency:
        raise ValueError("%s: latency %d in the summary, %s on the critical path" % (path, latency, last_word.group(1)))
    return {"MULTIPLIERS": multipliers, "INTERVAL": interval, "LATENCY": latency}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--package", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        package = package_constants(arguments.package)
        report = report_constants(arguments.report)
    except (ValueError, OSError) as error:
        sys.exit("FAIL %s" % error)

    failures = []
    print("%-12s %8s %8s" % ("constant", "package", "report"))
    for name in ("MULTIPLIERS", "INTERVAL", "LATENCY"):
        print("%-12s %8d %8d" % (name, package[name], report[name]))
        if package[name] != report[name]:
            failures.append("%s is %d in the package and %d in the report" % (name, package[name], report[name]))
    if package["LATENCY"] > LIMIT:
        failures.append("LATENCY %d is over %d cycles" % (package["LATENCY"], LIMIT))
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    print("PASS LATENCY %d cycles, at most %d" % (package["LATENCY"], LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
