#!/usr/bin/env python3
"""Worst path of every datapath stage at the slow corner, against half the 120 MHz period, and each lane's
two stages together against what the 130 MHz grade allows."""

import argparse
import os
import re
import shlex
import subprocess
import sys

# the floor holds at both grades, since the 120 MHz sign-off of the same layout owes it; a stage's ceiling
# and a lane's pair follow the grade
FLOOR_PERIOD = 8.333
FLOOR = FLOOR_PERIOD / 2
CEILINGS = {"120": 7.0, "130": 6.8}
PAIR_BOUND = 13.6

# renormalizer groups of the multiplier tree, by generate index
GROUP_NAMES = {0: "K1", 1: "K2", 2: "K3", 3: "KN"}

# Arithmetic stages, by the registers that end them. Each is one cycle of logic between the bank read
# register and the packer's output registers. A stage's figure is its worst path into any register
# of its rank, so a register there that only copies a value on (the group exponent in the rounding stage)
# does not lower it.
ARITHMETIC = [
    ("input normalizer", r"u_operand_mux\.u_input_norm\.(nrr|shift)\["),
    ("lane {0} stage 1", r"u_mul_tree\.g_lane\[(\d+)\]\.pair_(sum|carry)\["),
    ("lane {0} stage 2", r"u_mul_tree\.g_lane\[(\d+)\]\.(accumulator\[|length\[|g_newton\.x1\[)"),
    ("{group} capture", r"u_mul_tree\.g_group\[(\d+)\]\.u_renorm\.g_capture\[\d+\]\.(window_q|sticky_q|bit_length_q)"),
    ("{group} stage 1", r"u_mul_tree\.g_group\[(\d+)\]\.u_renorm\.exp_early\["),
    ("{group} rounding", r"u_mul_tree\.g_group\[(\d+)\]\.u_renorm\.(g_member\[\d+\]\.mant_q|exp)\["),
    ("reciprocal normalizer stage 1", r"u_recip\.(magnitude_q\[|length_q\[|sign_q|rexp_q\[)"),
    ("reciprocal normalizer stage 2", r"u_recip\.(m\[|x0\[|epn\[|psign|pzero)"),
    ("newton glue z0", r"u_recip\.z0\["),
    ("newton glue z1", r"u_recip\.z1\["),
    ("newton glue rs", r"u_recip\.rs\["),
    ("packer capture", r"u_packer\.u_renorm\.g_capture\[\d+\]\.(window_q|sticky_q|bit_length_q)"),
    ("packer stage 1", r"u_packer\.u_renorm\.exp_early\["),
    ("packer rounding", r"u_packer\.(u_renorm\.g_member\[\d+\]\.mant_q\[|exponent_q\[|singular)"),
]

# Plain transfers, reported but not judged. The store chains move a stored value one position at each
# phase-0 edge, the select, lane control, round picks and valid flags decode the phase counter, and the
# packer's bias copies the sequencer's stage ahead. None of them
# computes, and the schedule gives them no cycle of their own, so a short path there wastes no latency.
TRANSFERS = [
    ("store chains", r"u_store\.g_(value|exponent)\[\d+\]\.g_chain\.chain"),
    ("operand select decode", r"u_operand_mux\.g_lane\[\d+\]\.g_side\[\d+\]\.g_source\[\d+\]\.g_used\.select_q"),
    ("lane control", r"u_mul_tree\.g_lane\[\d+\]\.(first|subtract)"),
    ("phase decode", r"phase_hot\["),
    ("round picks", r"(u_mul_tree\.g_group\[\d+\]\.|u_packer\.)u_renorm\.pick\["),
    ("held exponents", r"(u_mul_tree\.g_group\[\d+\]\.g_k\w+\.e\d_held|u_packer\.exp_p?n_held)\["),
    ("packer bias", r"u_packer\.bias\["),
    ("stage valid flags", r"(u_mul_tree\.g_group\[\d+\]\.u_renorm\.stage2|u_recip\.norm_stage2|u_packer\.(u_renorm\.)?stage2)$"),
]


def register_name(instance):
    """The RTL register of a flop: synthesis suffixes and copy numbers taken off."""
    name = instance.replace("\\", "")
    name = re.sub(r"_clone\d+(_\d+)?$", "", name)
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def classify(instance):
    """Stage name, kind and place in the table of a datapath register; None outside the datapath."""
    name = register_name(instance)
    if not name.startswith("u_datapath."):
        return None
    local = name[len("u_datapath."):]
    for kind, table in (("arithmetic", ARITHMETIC), ("transfer", TRANSFERS)):
        for rank, (label, pattern) in enumerate(table):
            found = re.match(pattern, local)
            if not found:
                continue
            index = int(found.group(1)) if "{" in label else 0
            group = "renormalizer %s" % GROUP_NAMES.get(index, "g_group[%d]" % index)
            return label.format(index, group=group), kind, (kind != "arithmetic", rank, index)
    raise ValueError("register %s belongs to no stage" % name)


def run_timing(arguments, out):
    environment = dict(os.environ, CHECK_DB=os.path.abspath(arguments.db), CHECK_SDC=os.path.abspath(arguments.sdc),
                       CHECK_OUT=os.path.abspath(out), CHECK_TREE="0" if arguments.ideal_clock else "1",
                       CHECK_PARASITICS=arguments.parasitics, CHECK_THREADS=str(arguments.threads))
    command = shlex.split(arguments.layout) + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "stage_paths.tcl")]
    log = out + ".log"
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status != 0:
        sys.exit("FAIL the timing run stopped with status %d, see %s" % (status, log))


def read_paths(path):
    paths = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            paths.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    if not paths:
        raise ValueError("%s holds no path" % path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", help="placed or routed database")
    parser.add_argument("--sdc", help="functional constraints")
    parser.add_argument("--layout", help="command that runs a layout script")
    parser.add_argument("--parasitics", choices=["placement", "extract"], default="placement")
    parser.add_argument("--ideal-clock", action="store_true", help="a database before the clock tree")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--paths", required=True, help="path list: written by the timing run, or read with --no-run")
    parser.add_argument("--no-run", action="store_true", help="judge an existing path list")
    parser.add_argument("--grade", choices=sorted(CEILINGS), default="120", help="speed grade of the constraints")
    arguments = parser.parse_args()

    if not arguments.no_run:
        if not (arguments.db and arguments.sdc and arguments.layout):
            parser.error("--db, --sdc and --layout are needed for a timing run")
        run_timing(arguments, arguments.paths)
    try:
        paths = read_paths(arguments.paths)
        stages = {}
        for end, start, delay, slack in paths:
            stage = classify(end)
            if stage is None:
                continue
            label, kind, place = stage
            entry = stages.setdefault(label, {"kind": kind, "place": place, "ends": set(), "worst": None})
            entry["ends"].add(end)
            if entry["worst"] is None or delay > entry["worst"][0]:
                entry["worst"] = (delay, slack, start, end)
    except (ValueError, OSError) as error:
        sys.exit("FAIL %s" % error)

    # every fixed stage, both stages of each lane seen and all three of each group seen
    expected = [label for label, _ in ARITHMETIC if "{" not in label]
    lanes = {found.group(1) for found in (re.match(r"lane (\d+) stage", label) for label in stages) if found}
    groups = {found.group(1) for found in (re.match(r"renormalizer (\w+) ", label) for label in stages) if found}
    expected += ["lane %s stage %d" % (lane, stage) for lane in sorted(lanes) for stage in (1, 2)]
    expected += ["renormalizer %s %s" % (group, step) for group in sorted(groups)
                 for step in ("capture", "stage 1", "rounding")]
    missing = [label for label in expected if label not in stages]
    if not lanes or not groups:
        missing.append("lanes or renormalizers")

    short = []
    ceiling = CEILINGS[arguments.grade]
    print("slow corner, %s MHz constraints: floor %.2f ns (half of %.3f ns), planned ceiling about %.1f ns"
          % (arguments.grade, FLOOR, FLOOR_PERIOD, ceiling))
    print("%-32s %-10s %5s %8s %7s  %-4s %s" % ("stage", "kind", "ends", "worst ns", "slack", "", "start register -> end register"))
    for label in sorted(stages, key=lambda label: stages[label]["place"]):
        entry = stages[label]
        delay, slack, start, end = entry["worst"]
        mark = ""
        if entry["kind"] == "arithmetic" and delay < FLOOR:
            mark = "LOW"
            short.append(label)
        elif entry["kind"] == "arithmetic" and delay > ceiling:
            mark = "HIGH"
        print("%-32s %-10s %5d %8.3f %7.3f  %-4s %s -> %s" % (label, entry["kind"], len(entry["ends"]), delay, slack, mark,
                                                              register_name(start), register_name(end)))
    print("LOW: under the floor, which fails. HIGH: over the planned ceiling, which is reported only.")

    # logic can move between a lane's two stages, so their sum bounds the grade
    print()
    print("%-8s %8s %8s %8s  %s" % ("lane", "stage 1", "stage 2", "sum", "against %.1f ns" % PAIR_BOUND))
    for lane in sorted(lanes, key=int):
        first = stages["lane %s stage 1" % lane]["worst"][0] if "lane %s stage 1" % lane in stages else None
        second = stages["lane %s stage 2" % lane]["worst"][0] if "lane %s stage 2" % lane in stages else None
        if first is None or second is None:
            continue
        total = first + second
        print("%-8s %8.3f %8.3f %8.3f  %s" % (lane, first, second, total, "HIGH" if total > PAIR_BOUND else ""))
    print("HIGH: over the bound, which is reported only; the sign-off's setup slack judges the grade.")
    if missing:
        print("FAIL no path into the stages: %s" % ", ".join(missing))
        return 1
    if short:
        print("FAIL %d arithmetic stages under %.2f ns: %s" % (len(short), FLOOR, ", ".join(short)))
        return 1
    print("PASS every arithmetic stage reaches %.2f ns" % FLOOR)
    return 0


if __name__ == "__main__":
    sys.exit(main())
