#!/usr/bin/env python3
"""Antenna rules of the kit, read strictly, on a GDS.

The kit's antenna deck decides whether a gate's net has a diode (any source or drain diffusion, a driver's
included) on the net as the finished metal stack joins it, and then holds the net to the relaxed limit of a
protected gate. A net that only a higher metal joins to its driver is therefore relaxed on the lower layers
too, though that driver was not joined when those layers were etched. This check runs the kit's own deck
with three changes, made in a copy in the build folder:

- each layer's ratio is evaluated with the diffusion that is joined up to that layer, and reads 0 where more
  than 0.16 um2 of it is joined, the full cumulative ratio where not;
- the flag that selects the relaxed limits is 0 everywhere, so every ratio is held to the unprotected limit;
- the deck's own folder is named, since the copy stands elsewhere.

Each change must match the deck exactly once, or the check fails: a new deck is read again by hand.
A marker of any rule fails the check; so does a missing or unreadable report, or a deck run that fails.
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

DIODE_AREA_UM2 = "0.16"


def strict_deck(text, deck_dir):
    changes = [
        # the flag that selects the relaxed limits (Ant.e and its kin): never set
        (f"put('has_diode', area(d) > {DIODE_AREA_UM2} ? 1 : 0)", "put('has_diode', 0)"),
        # each layer's ratio is evaluated with the diffusion joined up to that layer in reach
        ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
        # and reads 0 where enough of it is joined, the full cumulative ratio where not
        ("\"put('#{ratio_name}', area(#{var}) / area)\"",
         f"\"put('#{{ratio_name}}', area(d) > {DIODE_AREA_UM2} ? 0 : area(#{{var}}) / area)\""),
    ]
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"antenna_strict: FAIL the kit's deck holds {count} copies of {old!r}, 1 expected")
        text = text.replace(old, new)
    lines = text.splitlines(keepends=True)
    found = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        raise SystemExit(f"antenna_strict: FAIL the kit's deck sets script_dir {len(found)} times, 1 expected")
    lines[found[0]] = f"script_dir = '{deck_dir}'\n"
    return "".join(lines)


def markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"antenna_strict: FAIL the report {report} can't be read: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise SystemExit(f"antenna_strict: FAIL the report {report} has no categories or items")
    rules = [c.findtext("name") for c in root.find("categories").findall("category")]
    counts = Counter()
    for item in root.find("items").findall("item"):
        counts[(item.findtext("category") or "").strip("'")] += 1
    return rules, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, the log and the report")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        raise SystemExit(f"antenna_strict: FAIL no antenna deck at {kit_deck}")
    if not os.path.isfile(arguments.gds):
        raise SystemExit(f"antenna_strict: FAIL no GDS at {arguments.gds}")
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "antenna_strict.drc")
    with open(kit_deck) as source:
        text = strict_deck(source.read(), deck_dir)
    with open(deck, "w") as target:
        target.write(text)

    report = os.path.join(arguments.out, "antenna_strict.lyrdb")
    log = os.path.join(arguments.out, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    command = [arguments.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={arguments.threads}"]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"antenna_strict: FAIL the deck run exited with {status}, see {log}")

    rules, counts = markers(report)
    if not rules:
        raise SystemExit(f"antenna_strict: FAIL the report {report} names no rule")
    print(f"antenna rules, strict: {len(rules)} rules on {arguments.gds} ({arguments.top})")
    for rule in sorted(counts):
        print(f"FAIL {rule:24s} {counts[rule]} markers")
    total = sum(counts.values())
    if total:
        print(f"FAIL {total} markers in {len(counts)} of {len(rules)} rules")
        return 1
    print(f"PASS 0 markers in {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
