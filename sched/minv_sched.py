#!/usr/bin/env python3
"""Modulo scheduler of the tone graph, which writes the schedule package.

The formulation is the latency-constrained one of "Differentiable Initialization-Accelerated CPU-GPU Hybrid
Combinatorial Scheduling" (section Preliminary, Scheduling and Problem statement). Every data edge is a
difference constraint between cycles, the lanes and each group's shift-and-round units are the resources,
the latency bound is 80 cycles and the cost is the width of the store's register chains. CP-SAT solves it
exactly, with the lanes first taken as one cumulative resource, and lanes are then assigned to the phases
it found.
"""

import argparse
import math
import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import minv_graph as graph  # noqa: E402

ORTOOLS_VERSION = "9.15.6755"
LATENCY_BOUND = 80
MANTISSA_BITS = 18
EXPONENT_BITS = 10
FLAG_BITS = 1
FLAGS = ("psign", "pzero")
SHIFT_BITS = 4
SHIFT_WRITE = 2
NEWTON = ["y0", "x1p", "y1", "x2p"]
# x1p is clamped to x1 in its lane's stage 2, the others go through the glue a cycle later
LANE_CLAMPED = "x1p"
GLUED = [name for name in NEWTON if name != LANE_CLAMPED]
RECIPROCAL_OUTPUTS = ["m", "x0"]
NORMALIZER_EXPONENTS = ["EPn", "psign", "pzero"]

# shift-and-round units of each group; a unit takes one member a cycle after the group's stage 1
ROUND_UNITS = {"K1": 1, "K2": 1, "K3": 1, "KN": 2, "KO": 2}
# turns a unit may wait beyond the fewest that its group needs
ROUND_SLACK = 2

# exponents that a group's stage 1 reads
GROUP_EXPONENT_READS = {
    "K1": [], "K2": ["E1"], "K3": ["E1", "E2"], "KN": ["E1", "E2", "E3"],
    "KO": ["EN", "EPn"],
}


def interval_for(multipliers):
    return math.ceil(128 / multipliers)


def round_units(multipliers):
    """units of each group; a shorter interval leaves K1's thirteen members too few turns on one unit"""
    units = dict(ROUND_UNITS)
    if interval_for(multipliers) < 22:
        units["K1"] = 2
    return units


def read_window(interval):
    """Cycles in which the normalized read register holds the tone."""
    return 3, interval + 2


def exponent_bits(name):
    if name in FLAGS:
        return FLAG_BITS
    if name == "ishift":
        return SHIFT_BITS
    return EXPONENT_BITS


class Problem:
    """The graph in the form the scheduler needs."""

    def __init__(self, multipliers, units=None):
        self.multipliers = multipliers
        self.units = dict(units or round_units(multipliers))
        self.interval = interval_for(multipliers)
        self.ops = [(name, terms) for name, _, terms in graph.OPS]
        self.op_index = {name: index for index, (name, _) in enumerate(self.ops)}
        self.inputs = {name: index for index, name in enumerate(graph.INPUTS)}
        self.values = {name: index for index, name in enumerate(graph.VALUES)}
        self.exponents = {name: index for index, name in enumerate(graph.EXPONENTS)}
        self.groups = [(name, members, exponent) for name, members, exponent in graph.GROUPS]
        self.group_of = {}
        for name, members, _ in self.groups:
            for member in members:
                self.group_of[member] = name
        self.copy_source = {copy: self.inputs[source] for copy, source in graph.COPIES.items()}
        graph.check()

    def readers(self):
        """(op, term index, value) for every store operand read by a lane."""
        reads = []
        for name, terms in self.ops:
            for index, (_, left, right) in enumerate(terms):
                for operand in (left, right):
                    if operand in self.values:
                        reads.append((name, index, operand))
        return reads

    def input_terms(self):
        """(op, term index) for every term with a normalized read register operand."""
        terms_out = []
        for name, terms in self.ops:
            for index, (_, left, right) in enumerate(terms):
                if left in self.inputs or right in self.inputs:
                    terms_out.append((name, index))
        return terms_out


def solve(problem, time_limit, workers, seed, log):
    """Phases first, with the lanes as one cumulative resource, then lanes for those phases."""
    from ortools.sat.python import cp_model

    interval = problem.interval
    lanes = problem.multipliers
    horizon = LATENCY_BOUND - 4
    window_first, window_last = read_window(interval)
    model = cp_model.CpModel()

    # every start is also a one-hot choice of cycle, which makes the phase load and positions linear
    choices = {}

    def one_hot(key, variable, low, high):
        literals = []
        for cycle in range(low, high + 1):
            literal = model.NewBoolVar("at_%s_%s_%d" % (key[0], key[1], cycle))
            model.Add(variable == cycle).OnlyEnforceIf(literal)
            literals.append((cycle, literal))
        model.AddExactlyOne(literal for _, literal in literals)
        model.Add(variable == sum(cycle * literal for cycle, literal in literals))
        choices[key] = literals

    def position(key, offset, label):
        """Chain position of a cycle that is key's cycle plus offset."""
        variable = model.NewIntVar(0, (LATENCY_BOUND + offset) // interval, label)
        if key in choices:
            model.Add(variable == sum(((cycle + offset) // interval) * literal for cycle, literal in choices[key]))
        else:
            shifted = model.NewIntVar(0, LATENCY_BOUND + offset, label + "_cycle")
            model.Add(shifted == cycle_of(key, offset))
            model.AddDivisionEquality(variable, shifted, interval)
        return variable

    # operation starts and phases, each operation twice on a doubled circle
    start, phase = {}, {}
    all_intervals = []
    for name, terms in problem.ops:
        size = len(terms)
        start[name] = model.NewIntVar(window_first, horizon, "s_" + name)
        wrap = model.NewIntVar(0, horizon // interval, "q_" + name)
        phase[name] = model.NewIntVar(0, interval - 1, "p_" + name)
        model.Add(start[name] == wrap * interval + phase[name])
        for shift in (0, interval):
            all_intervals.append(model.NewFixedSizeIntervalVar(phase[name] + shift, size,
                                                               "a_%s_%d" % (name, shift)))
        one_hot(("op", name), start[name], window_first, horizon)
    model.AddCumulative(all_intervals, [1] * len(all_intervals), lanes)

    # the same lane load per phase over the one-hot starts
    for lane_phase in range(interval):
        load = []
        for name, terms in problem.ops:
            for cycle, literal in choices[("op", name)]:
                if any((cycle + index) % interval == lane_phase for index in range(len(terms))):
                    load.append(literal)
        model.Add(sum(load) <= lanes)

    def output_cycle(name):
        return start[name] + len(problem.ops[problem.op_index[name]][1]) + 1

    def output_offset(name):
        return len(problem.ops[problem.op_index[name]][1]) + 1

    # renormalizer stage 1 and captures
    stage1, capture = {}, {}
    for group, members, _ in problem.groups:
        stage1[group] = model.NewIntVar(window_first + 1, horizon, "c_" + group)
        one_hot(("group", group), stage1[group], window_first + 1, horizon)
        for member in members:
            if member in problem.copy_source:
                capture[member] = model.NewIntVar(window_first, window_last, "cap_" + member)
            else:
                capture[member] = output_cycle(member)
            model.Add(stage1[group] >= capture[member] + 1)
            model.Add(stage1[group] <= capture[member] + interval - 1)
    glue_cycle = [output_cycle(name) for name in GLUED]

    # rounding slots: after stage 1, while the stage 1 result and the member's capture still hold its tone,
    # and never more members of a group in one cycle than it has units
    round_cycle = {}
    for group, members, _ in problem.groups:
        units = problem.units[group]
        turns = min(interval - 1, -(-len(members) // units) + ROUND_SLACK)
        taken = [[] for _ in range(turns)]
        for member in members:
            offset = model.NewIntVar(0, turns - 1, "o_" + member)
            literals = [model.NewBoolVar("o_%s_%d" % (member, turn)) for turn in range(turns)]
            model.AddExactlyOne(literals)
            model.Add(offset == sum(turn * literal for turn, literal in enumerate(literals)))
            for turn, literal in enumerate(literals):
                taken[turn].append(literal)
            round_cycle[member] = model.NewIntVar(window_first + 2, LATENCY_BOUND - 3, "r_" + member)
            model.Add(round_cycle[member] == stage1[group] + 1 + offset)
            model.Add(round_cycle[member] <= capture[member] + interval)
        for literals in taken:
            model.Add(sum(literals) <= units)
    finish = model.NewIntVar(0, LATENCY_BOUND - 3, "finish")
    packer_members = [members for group, members, _ in problem.groups if group == "KO"][0]
    model.AddMaxEquality(finish, [round_cycle[member] for member in packer_members])
    # the output words are taken two cycles after the last packer result, before the first is overwritten
    for member in packer_members:
        model.Add(finish + 2 <= round_cycle[member] + interval - 1)

    # one glue unit serves three newton products, so their phases differ
    for first in range(len(GLUED)):
        for second in range(first + 1, len(GLUED)):
            turns = model.NewIntVar(0, horizon // interval, "gq_%d_%d" % (first, second))
            rest = model.NewIntVar(1, interval - 1, "gr_%d_%d" % (first, second))
            model.Add(glue_cycle[second] - glue_cycle[first] == turns * interval + rest)

    # write cycles as (cycle key, offset); a value is readable from write + 1
    write = {}
    for group, members, exponent in problem.groups:
        for member in members:
            write[member] = (("round", member), 0)
        write[exponent] = (("group", group), 1)
    for name in RECIPROCAL_OUTPUTS + NORMALIZER_EXPONENTS:
        write[name] = (("op", "P"), output_offset("P") + 1)
    for name in NEWTON:
        write[graph.GLUE[name]] = (("op", name), output_offset(name) - (name == LANE_CLAMPED))

    def cycle_of(key, offset):
        kind, name = key
        base = {"op": start, "group": stage1, "round": round_cycle}[kind]
        return base[name] + offset

    # data edges
    for name, index, value in problem.readers():
        model.Add(start[name] + index >= cycle_of(*write[value]) + 1)
    for name, index in problem.input_terms():
        model.Add(start[name] + index >= window_first)
        model.Add(start[name] + index <= window_last)
    exponent_reads = []
    for group, exponents in GROUP_EXPONENT_READS.items():
        for exponent in exponents:
            model.Add(stage1[group] >= cycle_of(*write[exponent]) + 1)
            exponent_reads.append((exponent, ("group", group), 0))
    for exponent in ("E1", "E3"):
        exponent_reads.append((exponent, ("op", "P"), output_offset("P")))
    exponent_reads.append(("psign", ("op", NEWTON[3]), output_offset(NEWTON[3])))
    exponent_reads.append(("pzero", ("group", "KO"), 1))
    exponent_reads.append(("ishift", ("group", "KO"), 1))

    # chain positions
    term_position = {}
    last = {}
    for name, index, value in problem.readers():
        key = (name, index)
        if key not in term_position:
            term_position[key] = position(("op", name), index, "pos_%s_%d" % key)
        last.setdefault(value, []).append(term_position[key])
    for number, (exponent, key, offset) in enumerate(exponent_reads):
        last.setdefault(exponent, []).append(position(key, offset, "xpos_%s_%d" % (exponent, number)))

    cost_terms = []
    for name in list(problem.values) + list(problem.exponents):
        if name == "ishift":
            first = (SHIFT_WRITE + 1) // interval
        else:
            key, offset = write[name]
            first = position(key, offset + 1, "first_" + name)
        final = model.NewIntVar(0, LATENCY_BOUND // interval, "last_" + name)
        model.AddMaxEquality(final, last[name])
        bits = MANTISSA_BITS if name in problem.values else exponent_bits(name)
        cost_terms.append(bits * (final - first + 1))
    model.Minimize(100 * sum(cost_terms) + finish)

    solver = cp_model.CpSolver()
    solver.parameters.num_workers = workers
    solver.parameters.random_seed = seed
    solver.parameters.interleave_search = True
    solver.parameters.max_deterministic_time = time_limit
    solver.parameters.log_search_progress = log
    result = {"rounds": 0}
    while True:
        result["rounds"] += 1
        status = solver.Solve(model)
        if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
            raise SystemExit("no schedule found at %d multipliers (%s)" % (lanes, solver.StatusName(status)))
        starts = {name: solver.Value(start[name]) for name, _ in problem.ops}
        assignment = assign_lanes(problem, starts, workers, seed)
        if assignment is not None:
            break

        # these phases fit no set of lanes, so exclude them and solve again
        same = []
        for name, _ in problem.ops:
            literal = model.NewBoolVar("same_%s_%d" % (name, result["rounds"]))
            model.Add(phase[name] == starts[name] % interval).OnlyEnforceIf(literal)
            model.Add(phase[name] != starts[name] % interval).OnlyEnforceIf(literal.Not())
            same.append(literal)
        model.AddBoolOr([literal.Not() for literal in same])

    placement = {name: (starts[name], assignment[name]) for name in starts}
    copies = {copy: solver.Value(capture[copy]) for copy in problem.copy_source}
    stage1_cycles = {group: solver.Value(stage1[group]) for group in stage1}
    rounds = {member: solver.Value(round_cycle[member]) for member in round_cycle}
    result.update({
        "status": solver.StatusName(status),
        "objective": solver.ObjectiveValue(),
        "bound": solver.BestObjectiveBound(),
    })
    return Schedule(problem, placement, copies, stage1_cycles, rounds), result


def assign_lanes(problem, starts, workers, seed):
    """Lanes for fixed phases, or None when the phases fit no set of lanes."""
    from ortools.sat.python import cp_model

    interval = problem.interval
    lanes = problem.multipliers
    model = cp_model.CpModel()
    names = [name for name, _ in problem.ops]
    lane_of = {}
    lane_intervals = [[] for _ in range(lanes)]
    for name, terms in problem.ops:
        literals = [model.NewBoolVar("x_%s_%d" % (name, lane)) for lane in range(lanes)]
        model.AddExactlyOne(literals)
        lane_of[name] = literals
        for lane in range(lanes):
            for shift in (0, interval):
                lane_intervals[lane].append(model.NewOptionalFixedSizeIntervalVar(
                    starts[name] % interval + shift, len(terms), literals[lane], "i_%s_%d_%d" % (name, lane, shift)))
    for lane in range(lanes):
        model.AddNoOverlap(lane_intervals[lane])

    # lanes are interchangeable, so lane l + 1 is only opened by an operation later than lane l's first
    for lane in range(1, lanes):
        for index, name in enumerate(names):
            model.Add(lane_of[name][lane] <= sum(lane_of[other][lane - 1] for other in names[:index]))

    solver = cp_model.CpSolver()
    solver.parameters.num_workers = workers
    solver.parameters.random_seed = seed
    solver.parameters.interleave_search = True
    solver.parameters.max_deterministic_time = 60
    status = solver.Solve(model)
    if status == cp_model.INFEASIBLE:
        return None
    if status != cp_model.OPTIMAL and status != cp_model.FEASIBLE:
        raise SystemExit("lane assignment undecided (%s)" % solver.StatusName(status))
    return {name: [lane for lane in range(lanes) if solver.Value(lane_of[name][lane])][0] for name in names}


class Schedule:
    """A placed schedule and everything derived from it."""

    def __init__(self, problem, placement, copies, stage1, rounds):
        self.problem = problem
        self.interval = problem.interval
        self.placement = placement
        self.copies = copies
        self.stage1 = stage1
        self.rounds = rounds
        self.derive()

    def output_cycle(self, name):
        begin, _ = self.placement[name]
        return begin + len(self.problem.ops[self.problem.op_index[name]][1]) + 1

    def derive(self):
        problem = self.problem
        interval = self.interval
        self.norm_cycle = self.output_cycle("P")
        self.norm_lane = self.placement["P"][1]
        self.glue = [(self.output_cycle(name), self.placement[name][1]) for name in NEWTON]

        self.capture = {}
        for group, members, _ in problem.groups:
            for member in members:
                if member in problem.copy_source:
                    self.capture[member] = (self.copies[member], None)
                else:
                    self.capture[member] = (self.output_cycle(member), self.placement[member][1])

        # units in order of the members that they take, first free unit first
        self.unit = {}
        for group, members, _ in problem.groups:
            taken = {}
            for member in members:
                cycle = self.rounds[member]
                self.unit[member] = taken.get(cycle, 0)
                taken[cycle] = self.unit[member] + 1
                if self.unit[member] >= problem.units[group]:
                    raise SystemExit("group %s rounds more members in %d than it has units" % (group, cycle))

        self.write = {}
        for group, members, exponent in problem.groups:
            for member in members:
                self.write[member] = self.rounds[member]
            self.write[exponent] = self.stage1[group] + 1
        for name in RECIPROCAL_OUTPUTS + NORMALIZER_EXPONENTS:
            self.write[name] = self.norm_cycle + 1
        for index, name in enumerate(NEWTON):
            self.write[graph.GLUE[name]] = self.glue[index][0] - (name == LANE_CLAMPED)
        self.write["ishift"] = SHIFT_WRITE

        self.reads = {}
        for name, index, value in problem.readers():
            self.reads.setdefault(value, []).append((self.placement[name][0] + index, name))
        for group, exponents in GROUP_EXPONENT_READS.items():
            for exponent in exponents:
                self.reads.setdefault(exponent, []).append((self.stage1[group], "stage 1 of " + group))
        for exponent in ("E1", "E3"):
            self.reads[exponent].append((self.norm_cycle, "normalizer"))
        self.reads.setdefault("psign", []).append((self.glue[3][0], "glue of x2p"))
        self.reads["pzero"] = [(self.stage1["KO"] + 1, "packer")]
        self.reads["ishift"] = [(self.stage1["KO"] + 1, "packer")]

        self.first = {}
        self.last = {}
        for name in list(problem.values) + list(problem.exponents):
            self.first[name] = (self.write[name] + 1) // interval
            self.last[name] = max(cycle for cycle, _ in self.reads[name]) // interval
        self.finish = max(self.rounds[member] for member in
                          [members for group, members, _ in problem.groups if group == "KO"][0])
        self.latency = self.finish + 3
        self.positions = max(self.last.values()) + 1

    def bits(self, name):
        if name in self.problem.values:
            return MANTISSA_BITS
        return exponent_bits(name)

    def cost(self):
        return sum(self.bits(name) * (self.last[name] - self.first[name] + 1) for name in self.last)

    def lane_table(self):
        """(lane, phase) -> (op, term index, cycle)"""
        table = {}
        for name, terms in self.problem.ops:
            begin, lane = self.placement[name]
            for index in range(len(terms)):
                key = (lane, (begin + index) % self.interval)
                if key in table:
                    raise SystemExit("lane %d phase %d taken twice" % key)
                table[key] = (name, index, begin + index)
        return table


def seed_table():
    table = []
    for index in range(128):
        divisor = 65536 + 512 * index + 256
        table.append((2 * 2 ** 33 + divisor) // (2 * divisor))
    return table


def packed(name, width, fields, per_line=16):
    """A table as one packed vector, index 0 in the least significant field."""
    count = len(fields)
    for field in fields:
        assert 0 <= field < 2 ** width, (name, field)
    base = "b" if width == 1 else "d"
    items = ["%d'%s%d" % (width, base, field) for field in reversed(fields)]
    lines = [", ".join(items[index:index + per_line]) for index in range(0, count, per_line)]
    body = ",\n    ".join(lines)
    return "  localparam logic [%d*%d-1:0] %s = {\n    %s\n  };\n" % (count, width, name, body)


def write_package(schedule, path, command):
    problem = schedule.problem
    interval = schedule.interval
    lanes = problem.multipliers
    table = schedule.lane_table()
    out = []
    out.append("// generated by sched/minv_sched.py, do not edit: %s\n" % command)
    out.append("package minv_schedule_pkg;\n\n")

    scalars = [
        ("MULTIPLIERS", lanes), ("INTERVAL", interval), ("LATENCY", schedule.latency),
        ("POSITIONS", schedule.positions), ("NVALUES", len(graph.VALUES)),
        ("NEXPONENTS", len(graph.EXPONENTS)), ("NGROUPS", len(graph.GROUPS)), ("MAXMEMBERS", 16),
        ("NORM_CYCLE", schedule.norm_cycle), ("NORM_LANE", schedule.norm_lane),
    ]
    for name, value in scalars:
        out.append("  localparam int %s = %d;\n" % (name, value))
    out.append("\n  // store values\n")
    for index, name in enumerate(graph.VALUES):
        out.append("  localparam int V_%s = %d;\n" % (name.upper(), index))
    out.append("\n  // exponents and flags\n")
    for index, name in enumerate(graph.EXPONENTS):
        out.append("  localparam int X_%s = %d;\n" % (name.upper(), index))
    out.append("\n  // groups\n")
    for index, (name, _, _) in enumerate(graph.GROUPS):
        out.append("  localparam int G_%s = %d;\n" % (name.upper(), index))

    valid, source_a, source_b, position, first, subtract = [], [], [], [], [], []
    for lane in range(lanes):
        for phase in range(interval):
            entry = table.get((lane, phase))
            if entry is None:
                for column in (valid, source_a, source_b, position, first, subtract):
                    column.append(0)
                continue
            name, index, cycle = entry
            sign, left, right = problem.ops[problem.op_index[name]][1][index]
            valid.append(1)
            source_a.append(source_id(problem, left))
            source_b.append(source_id(problem, right))
            position.append(cycle // interval)
            first.append(1 if index == 0 else 0)
            subtract.append(1 if sign < 0 else 0)
    out.append("\n  // lane program, index lane * INTERVAL + phase\n")
    out.append(packed("LANE_VALID", 1, valid))
    out.append(packed("LANE_SRC_A", 8, source_a))
    out.append(packed("LANE_SRC_B", 8, source_b))
    out.append(packed("LANE_POS", 8, position))
    out.append(packed("LANE_FIRST", 1, first))
    out.append(packed("LANE_SUB", 1, subtract))

    out.append("\n  // store chains\n")
    out.append(packed("VAL_WCYCLE", 8, [schedule.write[name] for name in graph.VALUES]))
    out.append(packed("VAL_FIRST", 8, [schedule.first[name] for name in graph.VALUES]))
    out.append(packed("VAL_LAST", 8, [schedule.last[name] for name in graph.VALUES]))
    out.append(packed("EXP_WCYCLE", 8, [schedule.write[name] for name in graph.EXPONENTS]))
    out.append(packed("EXP_FIRST", 8, [schedule.first[name] for name in graph.EXPONENTS]))
    out.append(packed("EXP_LAST", 8, [schedule.last[name] for name in graph.EXPONENTS]))

    cycles, lanes_out, bank, rounds, units = [], [], [], [], []
    for group, members, _ in problem.groups:
        for slot in range(16):
            if slot < len(members):
                cycle, lane = schedule.capture[members[slot]]
                cycles.append(cycle)
                rounds.append(schedule.rounds[members[slot]])
                units.append(schedule.unit[members[slot]])
                if lane is None:
                    lanes_out.append(255)
                    bank.append(problem.copy_source[members[slot]])
                else:
                    lanes_out.append(lane)
                    bank.append(0)
            else:
                cycles.append(0)
                lanes_out.append(0)
                bank.append(0)
                rounds.append(0)
                units.append(0)
    out.append("\n  // group renormalizers, index group * MAXMEMBERS + member\n")
    out.append(packed("CAP_CYCLE", 8, cycles))
    out.append(packed("CAP_LANE", 8, lanes_out))
    out.append(packed("CAP_BRR", 8, bank))
    out.append(packed("GRP_C1", 8, [schedule.stage1[group] for group, _, _ in problem.groups]))
    out.append(packed("RND_CYCLE", 8, rounds))
    out.append(packed("RND_UNIT", 8, units))
    out.append(packed("GRP_UNITS", 8, [problem.units[group] for group, _, _ in problem.groups]))

    out.append("\n  // newton products in their lanes' output registers, index 0 y0, 1 x1p, 2 y1, 3 x2p\n")
    out.append(packed("GLUE_CYCLE", 8, [cycle for cycle, _ in schedule.glue]))
    out.append(packed("GLUE_LANE", 8, [lane for _, lane in schedule.glue]))

    out.append("\n  // reciprocal seed, index idx\n")
    out.append(packed("SEED", 18, seed_table(), per_line=8))
    out.append("\nendpackage\n")
    with open(path, "w") as handle:
        handle.write("".join(out))


def source_id(problem, operand):
    if operand in problem.inputs:
        return problem.inputs[operand]
    return 16 + problem.values[operand]


def critical_path(schedule):
    """Walk back from the packer along the tightest edges."""
    problem = schedule.problem
    packer = [members for group, members, _ in problem.groups if group == "KO"][0]
    last = max(packer, key=lambda member: schedule.rounds[member])
    steps = ["%3d  packer unit %d rounds %s" % (schedule.rounds[last], schedule.unit[last], last)]
    node = ("group", "KO")
    while node is not None:
        kind, name = node
        if kind == "group":
            cycle = schedule.stage1[name]
            members = [member for member in next(m for g, m, _ in problem.groups if g == name)]
            latest = max(members, key=lambda member: schedule.capture[member][0])
            steps.append("%3d  stage 1 of %s (last capture %s in %d)"
                         % (cycle, name, latest, schedule.capture[latest][0]))
            if latest in problem.copy_source:
                node = None
            else:
                node = ("op", latest)
        else:
            begin, lane = schedule.placement[name]
            terms = problem.ops[problem.op_index[name]][1]
            steps.append("%3d  %s on lane %d, %d term%s" % (begin, name, lane, len(terms),
                                                           "" if len(terms) == 1 else "s"))
            ready, source = read_window(schedule.interval)[0], None
            for index, (_, left, right) in enumerate(terms):
                for operand in (left, right):
                    if operand in problem.values:
                        bound = schedule.write[operand] + 1 - index
                        if bound > ready or source is None and bound == ready:
                            ready, source = bound, operand
            if source is None:
                steps.append("%3d  normalized read register" % read_window(schedule.interval)[0])
                node = None
                continue
            if ready < begin:
                steps.append("     %d cycle%s after its operands are ready" % (begin - ready,
                                                                            "" if begin - ready == 1 else "s"))
            if source in problem.group_of:
                steps.append("%3d  unit %d of %s rounds %s" % (schedule.rounds[source], schedule.unit[source],
                                                              problem.group_of[source], source))
                node = ("group", problem.group_of[source])
            elif source in RECIPROCAL_OUTPUTS:
                steps.append("%3d  normalizer of P" % schedule.norm_cycle)
                node = ("op", "P")
            else:
                producer = [key for key, value in graph.GLUE.items() if value == source][0]
                if producer == LANE_CLAMPED:
                    steps.append("%3d  lane stage 2 of %s gives %s"
                                 % (schedule.write[source], producer, source))
                else:
                    steps.append("%3d  glue after %s gives %s"
                                 % (schedule.glue[NEWTON.index(producer)][0], producer, source))
                node = ("op", producer)
    return list(reversed(steps))


def write_report(schedule, path, command, result):
    problem = schedule.problem
    interval = schedule.interval
    lanes = problem.multipliers
    table = schedule.lane_table()
    out = []
    out.append("generated by sched/minv_sched.py, do not edit: %s\n\n" % command)
    out.append("multipliers %d, interval %d, latency %d, store cost %d bits, positions %d\n"
               % (lanes, interval, schedule.latency, schedule.cost(), schedule.positions))
    out.append("solver: CP-SAT %s, %s, objective %d (100 x cost + packer stage 1), bound %d, lane rounds %d\n\n"
               % (ORTOOLS_VERSION, result["status"], result["objective"], result["bound"], result["rounds"]))

    out.append("Reservation table (op.term/tone offset)\n\n")
    width = 11
    header = "phase " + "".join(("lane %d" % lane).ljust(width) for lane in range(lanes))
    out.append(header.rstrip() + "\n")
    for phase in range(interval):
        row = "%5d " % phase
        for lane in range(lanes):
            entry = table.get((lane, phase))
            if entry is None:
                row += "-".ljust(width)
            else:
                name, index, cycle = entry
                row += ("%s.%d/%d" % (name, index, cycle // interval)).ljust(width)
        out.append(row.rstrip() + "\n")

    out.append("\nOperations\n\n")
    out.append("op      lane  first  last  output  destination\n")
    for name, terms in problem.ops:
        begin, lane = schedule.placement[name]
        kind, target = graph.destination(name)
        where = {"group": "group %s" % target, "normalizer": "normalizer",
                 "glue": "glue, gives %s" % target}[kind]
        out.append("%-7s %4d %6d %5d %7d  %s\n" % (name, lane, begin, begin + len(terms) - 1,
                                                   schedule.output_cycle(name), where))

    out.append("\nStore chains\n\n")
    out.append("value   write  last read  positions  bits\n")
    for name in list(graph.VALUES) + list(graph.EXPONENTS):
        last_read = max(cycle for cycle, _ in schedule.reads[name])
        count = schedule.last[name] - schedule.first[name] + 1
        out.append("%-7s %5d %10d  %4d..%-4d %5d\n" % (name, schedule.write[name], last_read,
                                                     schedule.first[name], schedule.last[name],
                                                     count * schedule.bits(name)))
    out.append("total %d bits\n" % schedule.cost())

    out.append("\nRenormalizers\n\n")
    out.append("group  first capture  last capture  window  stage 1  units  rounding\n")
    for group, members, _ in problem.groups:
        cycles = [schedule.capture[member][0] for member in members]
        rounds = [schedule.rounds[member] for member in members]
        out.append("%-6s %13d %13d %7d %8d %6d  %d..%d\n" % (group, min(cycles), max(cycles),
                                                  max(cycles) - min(cycles), schedule.stage1[group],
                                                  problem.units[group], min(rounds), max(rounds)))
    out.append("normalizer takes P in %d from lane %d\n" % (schedule.norm_cycle, schedule.norm_lane))
    for index, name in enumerate(NEWTON):
        cycle, lane = schedule.glue[index]
        if name == LANE_CLAMPED:
            out.append("lane %d clamps %s in its stage 2 in %d\n" % (lane, name, cycle - 1))
        else:
            out.append("glue takes %s in %d from lane %d\n" % (name, cycle, lane))

    out.append("\nCritical path\n\n")
    for step in critical_path(schedule):
        out.append(step + "\n")
    out.append("%3d  word 1 at the output banks (LATENCY)\n" % schedule.latency)
    with open(path, "w") as handle:
        handle.write("".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--multipliers", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--time-limit", type=float, default=1500.0,
                        help="solver budget in deterministic seconds")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", action="store_true")
    parser.add_argument("--units", default="",
                        help="units of some groups, such as K1=3,KO=4")
    arguments = parser.parse_args()
    if not 6 <= arguments.multipliers <= 10:
        parser.error("multipliers must be 6 to 10")

    import ortools
    if ortools.__version__ != ORTOOLS_VERSION:
        raise SystemExit("ortools %s is needed, %s is installed" % (ORTOOLS_VERSION, ortools.__version__))

    command = "python3 sched/minv_sched.py " + " ".join(sys.argv[1:])
    units = round_units(arguments.multipliers)
    for item in filter(None, arguments.units.split(",")):
        group, count = item.split("=")
        if group not in units or int(count) < 1:
            parser.error("bad unit count %r" % item)
        units[group] = int(count)
    problem = Problem(arguments.multipliers, units)
    began = time.time()
    schedule, result = solve(problem, arguments.time_limit, arguments.workers, arguments.seed,
                             arguments.log)
    result["seconds"] = time.time() - began
    write_package(schedule, arguments.out, command)
    write_report(schedule, arguments.report, command, result)

    import minv_sched_check as checker
    errors = checker.check_package(arguments.out)
    print("multipliers %d interval %d latency %d cost %d (%s, %.1f s)"
          % (arguments.multipliers, problem.interval, schedule.latency, schedule.cost(),
             result["status"], result["seconds"]))
    if errors:
        for error in errors[:20]:
            print("error:", error)
        raise SystemExit("the written package fails its check (%d errors)" % len(errors))
    print("check passed")


if __name__ == "__main__":
    main()
