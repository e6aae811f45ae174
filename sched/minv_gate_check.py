#!/usr/bin/env python3
"""Load windows of the datapath's gated registers from the schedule package, and a replay of tones through
those registers from poisoned contents.

Cycle 0 of a tone is its bank read, and a load in cycle c happens at the end of c.
"""

import argparse
import os
import sys
from collections import namedtuple

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import minv_graph as graph  # noqa: E402
from minv_sched_check import LANE_CLAMPED, NEWTON, NORMALIZER_OUTPUTS, STAGE1_EXPONENTS, parse_package  # noqa: E402

COPY = 255
NORMALIZE_CYCLE = 2
STALE = ("stale",)
ABSENT = ("absent",)
GARBAGE = ("garbage",)

Slot = namedtuple("Slot", "lane phase cycle first sub sources position")
Group = namedtuple("Group", "name label members exponent stage1 captures rounds")
Register = namedtuple("Register", "group gate loads reads")


class Schedule:
    def __init__(self, scalars, tables):
        for name in ("MULTIPLIERS", "INTERVAL", "LATENCY", "NORM_CYCLE", "NORM_LANE"):
            if name not in scalars:
                raise ValueError("no %s in the package" % name)
        for name in ("LANE_VALID", "LANE_SRC_A", "LANE_SRC_B", "LANE_POS", "LANE_FIRST", "LANE_SUB",
                     "VAL_WCYCLE", "VAL_FIRST", "VAL_LAST", "EXP_WCYCLE", "EXP_FIRST", "EXP_LAST",
                     "CAP_CYCLE", "CAP_LANE", "CAP_BRR", "GRP_C1", "RND_CYCLE", "GLUE_CYCLE", "GLUE_LANE"):
            if name not in tables:
                raise ValueError("no %s in the package" % name)
        self.interval = interval = scalars["INTERVAL"]
        self.lanes = lanes = scalars["MULTIPLIERS"]
        self.latency = scalars["LATENCY"]
        self.norm_cycle = scalars["NORM_CYCLE"]
        self.norm_lane = scalars["NORM_LANE"]
        self.glue_cycle = tables["GLUE_CYCLE"]
        self.glue_lane = tables["GLUE_LANE"]
        self.ops = {name: terms for name, _, terms in graph.OPS}

        # stage valid bits, counted as the sequencer counts them
        self.stages = (self.latency + 1) // interval + 1

        # lane program
        self.slots = {}
        self.empty_first = set()
        for lane in range(lanes):
            for phase in range(interval):
                index = lane * interval + phase
                if not tables["LANE_VALID"][index]:
                    if tables["LANE_FIRST"][index]:
                        self.empty_first.add((lane, phase))
                    continue
                sources = tuple(self.source_name(tables[column][index], lane, phase)
                                for column in ("LANE_SRC_A", "LANE_SRC_B"))
                position = tables["LANE_POS"][index]
                self.slots[(lane, phase)] = Slot(lane, phase, position * interval + phase,
                                                 bool(tables["LANE_FIRST"][index]), bool(tables["LANE_SUB"][index]),
                                                 sources, position)

        # store chains
        self.chain = {}
        for names, prefix in ((graph.VALUES, "VAL_"), (graph.EXPONENTS, "EXP_")):
            for index, name in enumerate(names):
                self.chain[name] = tuple(tables[prefix + column][index] for column in ("WCYCLE", "FIRST", "LAST"))

        # renormalizer groups and the packer
        self.groups = []
        for index, (name, members, exponent) in enumerate(graph.GROUPS):
            base = index * 16
            captures = [(tables["CAP_CYCLE"][base + j], tables["CAP_LANE"][base + j], tables["CAP_BRR"][base + j])
                        for j in range(len(members))]
            rounds = [tables["RND_CYCLE"][base + j] for j in range(len(members))]
            label = "packer" if name == "KO" else name
            for cycle, lane, _ in captures:
                if lane != COPY and lane >= lanes:
                    raise ValueError("group %s captures from lane %d" % (name, lane))
            self.groups.append(Group(name, label, members, exponent, tables["GRP_C1"][index], captures, rounds))

        self.x1_lane = self.glue_lane[NEWTON.index(LANE_CLAMPED)]
        self.x1_cycle = self.glue_cycle[NEWTON.index(LANE_CLAMPED)] - 1

    def source_name(self, source, lane, phase):
        if source < 16:
            return ("input", graph.INPUTS[source])
        if source - 16 < len(graph.VALUES):
            return ("value", graph.VALUES[source - 16])
        raise ValueError("lane %d phase %d reads source %d, which is no input or store value" % (lane, phase, source))

    def base_terms(self, slot):
        """Earlier terms of the tone that a slot without LANE_FIRST adds to, or None when no first term of
        the same tone leads to it on the lane."""
        terms = []
        for back in range(1, self.interval):
            key = (slot.lane, (slot.phase - back) % self.interval)
            earlier = self.slots.get(key)
            if earlier is None:
                if key in self.empty_first:
                    return terms
                continue
            if earlier.cycle != slot.cycle - back:
                return None
            terms.insert(0, term_names(earlier))
            if earlier.first:
                return terms
        return None

    def tap_reads(self):
        """(name, position, cycle) of every read of a store value or exponent by a tone."""
        reads = []
        for slot in self.slots.values():
            for kind, name in slot.sources:
                if kind == "value":
                    reads.append((name, slot.position, slot.cycle))
        for group in self.groups:
            for name in STAGE1_EXPONENTS[group.name]:
                reads.append((name, group.stage1 // self.interval, group.stage1))
            if group.name == "KO":
                for name in ("ishift", "pzero"):
                    reads.append((name, (group.stage1 + 1) // self.interval, group.stage1 + 1))
        for name in ("E1", "E3"):
            reads.append((name, self.norm_cycle // self.interval, self.norm_cycle))
        sign_cycle = self.glue_cycle[NEWTON.index("x2p")]
        reads.append(("psign", sign_cycle // self.interval, sign_cycle))
        return reads

    def position_reads(self, name, position, tap_reads):
        _, first, last = self.chain[name]
        cycles = {cycle for tap, at, cycle in tap_reads if tap == name and at == position}
        if position < last:
            cycles.add(position * self.interval + self.interval - 1)
        return cycles


def term_names(slot):
    return (slot.sub, slot.sources[0][1], slot.sources[1][1])


def tone_terms(names, tone):
    return [(sub, (tone, left), (tone, right)) for sub, left, right in names]


def op_terms(schedule, op, tone):
    return [(sign < 0, (tone, left), (tone, right)) for sign, left, right in schedule.ops[op]]


# gates of revision 4
class FlightGate:
    """Open while any tone is in flight: read_valid or any stage valid bit."""

    def __init__(self, schedule):
        self.stages = schedule.stages
        self.first = -1
        self.last = schedule.interval * schedule.stages - 1
        self.default = (self.first, self.last)

    @property
    def label(self):
        if (self.first, self.last) == self.default:
            return "read_valid | any stage_valid[0..%d]" % (self.stages - 1)
        return "cycles %d..%d of each tone" % (self.first, self.last)

    def enabled(self, cycle, starts):
        return any(start + self.first <= cycle <= start + self.last for start in starts)


class PhaseGate:
    """Open in the phase of a schedule cycle while the stage valid bit of that cycle's tone is set; delay 1 is
    a register of that enable, for a stage that follows another."""

    def __init__(self, schedule, cycle, delay=0):
        self.schedule = schedule
        self.phase = cycle % schedule.interval
        self.stage = cycle // schedule.interval
        self.delay = delay

    @property
    def label(self):
        return "phase %d & stage_valid[%d]%s" % (self.phase, self.stage, ", registered" if self.delay else "")

    def enabled(self, cycle, starts):
        interval = self.schedule.interval
        cycle -= self.delay
        if cycle % interval != self.phase or not 0 <= self.stage < self.schedule.stages:
            return False
        return any(start + interval * self.stage <= cycle < start + interval * (self.stage + 1) for start in starts)


class StepGate:
    """A store chain, open at the phase-21 edge while a tone is in any stage that it moves."""

    def __init__(self, schedule, stages):
        self.schedule = schedule
        self.stages = list(stages)

    @property
    def label(self):
        return "phase %d & any stage_valid[%s]" % (self.schedule.interval - 1, span(self.stages))

    def enabled(self, cycle, starts):
        interval = self.schedule.interval
        if cycle % interval != interval - 1:
            return False
        return any(0 <= stage < self.schedule.stages
                   and start + interval * stage <= cycle < start + interval * (stage + 1)
                   for stage in self.stages for start in starts)


class Gates:
    def __init__(self, schedule):
        self.schedule = schedule
        self.lanes = FlightGate(schedule)

    def phase(self, cycle, delay=0):
        return PhaseGate(self.schedule, cycle, delay)

    def chain(self, name):
        _, first, last = self.schedule.chain[name]
        return StepGate(self.schedule, range(first, last))


def opening(gate, schedule):
    """Cycles of one tone in which the gate is open for it."""
    return {cycle for cycle in range(-schedule.interval, schedule.interval * (schedule.stages + 2))
            if gate.enabled(cycle, [0])}


def span(values):
    """Sorted integers as ranges, a..b."""
    values = sorted(values)
    if not values:
        return "none"
    parts = []
    start = previous = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        parts.append(str(start) if start == previous else "%d..%d" % (start, previous))
        if value is not None:
            start = previous = value
    if len(parts) > 3:
        return "%d..%d (%d cycles)" % (values[0], values[-1], len(values))
    return ", ".join(parts)


def registers(schedule, gates):
    """Every gated register of the datapath with its loads and reads for one tone, in cycles of the tone."""
    interval = schedule.interval
    tap_reads = schedule.tap_reads()
    result = []

    def producer_reads(name):
        return schedule.position_reads(name, schedule.chain[name][1], tap_reads)

    # lanes: selects a cycle ahead of each term, stage 1 in its cycle, stage 2 the cycle after
    for lane in range(schedule.lanes):
        slots = [slot for slot in schedule.slots.values() if slot.lane == lane]
        loads = {slot.cycle + offset for slot in slots for offset in (-1, 0, 1)}
        reads = {slot.cycle + offset for slot in slots for offset in (0, 1)}
        for group in schedule.groups:
            reads |= {cycle for cycle, source, _ in group.captures if source == lane}
        if lane == schedule.norm_lane:
            reads.add(schedule.norm_cycle)
        for index, name in enumerate(NEWTON):
            if name != LANE_CLAMPED and schedule.glue_lane[index] == lane:
                reads.add(schedule.glue_cycle[index])
        result.append(Register("lane %d" % lane, gates.lanes, loads, reads))

    # normalized read register and the input shift
    reads = {slot.cycle for slot in schedule.slots.values() if any(kind == "input" for kind, _ in slot.sources)}
    for group in schedule.groups:
        reads |= {cycle for cycle, lane, _ in group.captures if lane == COPY}
    result.append(Register("read register", gates.phase(NORMALIZE_CYCLE), {NORMALIZE_CYCLE}, reads))
    result.append(Register("read register", gates.phase(NORMALIZE_CYCLE), {NORMALIZE_CYCLE}, producer_reads("ishift")))

    # renormalizers and the packer
    for group in schedule.groups:
        for index, (cycle, _, _) in enumerate(group.captures):
            result.append(Register("%s captures" % group.label, gates.phase(cycle), {cycle},
                                   {group.stage1, group.rounds[index]}))
        result.append(Register("%s stage 1" % group.label, gates.phase(group.stage1), {group.stage1},
                               set(group.rounds) | {group.stage1 + 1}))
        for index, member in enumerate(group.members):
            if group.name == "KO":
                reads = {schedule.latency - 2 if index < 8 else schedule.latency - 1}
            else:
                reads = producer_reads(member)
            result.append(Register("%s mantissas" % group.label, gates.phase(group.rounds[index]),
                                   {group.rounds[index]}, reads))
        if group.name == "KO":
            reads = {schedule.latency - 2, schedule.latency - 1}
        else:
            reads = producer_reads(group.exponent)
        result.append(Register("%s stage 2" % group.label, gates.phase(group.stage1, 1), {group.stage1 + 1}, reads))

    # reciprocal
    result.append(Register("normalizer stage 1", gates.phase(schedule.norm_cycle), {schedule.norm_cycle},
                           {schedule.norm_cycle + 1}))
    result.append(Register("normalizer result", gates.phase(schedule.norm_cycle, 1), {schedule.norm_cycle + 1},
                           set().union(*(producer_reads(name) for name in NORMALIZER_OUTPUTS))))
    for index, name in enumerate(NEWTON):
        value = graph.GLUE[name]
        cycle = schedule.x1_cycle if name == LANE_CLAMPED else schedule.glue_cycle[index]
        label = "x1 clamp" if name == LANE_CLAMPED else "glue %s" % value
        result.append(Register(label, gates.phase(cycle), {cycle}, producer_reads(value)))

    # store chains, position k moving the tone of stage k - 1
    for name, (_, first, last) in schedule.chain.items():
        for position in range(first + 1, last + 1):
            result.append(Register("chain %s" % name, gates.chain(name), {(position - 1) * interval + interval - 1},
                                   schedule.position_reads(name, position, tap_reads)))
    return result


def window_table(schedule, gates):
    """Rows of the windows table by group, and the loads that lie outside their gate's opening."""
    rows = {}
    failures = []
    for register in registers(schedule, gates):
        opened = opening(register.gate, schedule)
        row = rows.setdefault(register.group, {"loads": set(), "reads": set(), "open": set(), "gates": []})
        row["loads"] |= register.loads
        row["reads"] |= register.reads
        row["open"] |= opened
        if register.gate.label not in row["gates"]:
            row["gates"].append(register.gate.label)
        for cycle in sorted(register.loads - opened):
            failures.append("%s loads in cycle %d, outside its gate's opening for the tone (%s: %s)"
                            % (register.group, cycle, register.gate.label, span(opened)))
    return rows, failures


class Replay:
    """Registers hold tags (tone, name); a gated register loads only in a cycle in which its gate is open,
    and every read that a tone's schedule makes is checked against the value of that tone."""

    def __init__(self, schedule, gates):
        self.schedule = schedule
        self.gates = gates
        self.base = {key: schedule.base_terms(slot) for key, slot in schedule.slots.items() if not slot.first}
        self.phase_gates = {}

    def gate(self, cycle, delay=0):
        key = (cycle, delay)
        if key not in self.phase_gates:
            self.phase_gates[key] = self.gates.phase(cycle, delay)
        return self.phase_gates[key]

    def run(self, label, starts):
        schedule = self.schedule
        interval, lanes = schedule.interval, schedule.lanes
        self.label, self.starts = label, starts
        self.errors, self.checked = [], 0
        chain_gates = {name: self.gates.chain(name) for name, (_, first, last) in schedule.chain.items()
                       if last > first}

        select = [None] * lanes
        stage1 = [(None, None)] * lanes
        accumulator = [STALE] * lanes
        read_register = STALE
        producer = {name: STALE for name in schedule.chain}
        producer.update({member: STALE for member in graph.GROUPS[-1][1]})
        chains = {name: {position: STALE for position in range(first + 1, last + 1)}
                  for name, (_, first, last) in schedule.chain.items()}
        captured = {group.name: [STALE] * len(group.members) for group in schedule.groups}
        stage1_unit = {group.name: STALE for group in schedule.groups}
        held = {group.name: STALE for group in schedule.groups}
        normalizer = STALE
        packer_stage2 = STALE

        def tap(name, position):
            _, first, last = schedule.chain[name]
            if position == first:
                return producer[name]
            if first < position <= last:
                return chains[name][position]
            return ABSENT

        for cycle in range(min(starts) - interval, max(starts) + interval * (schedule.stages + 1)):
            self.cycle = cycle
            phase = cycle % interval

            # lanes
            lanes_open = self.gates.lanes.enabled(cycle, starts)
            total = [None] * lanes
            next_stage1 = list(stage1)
            for lane in range(lanes):
                slot = schedule.slots.get((lane, phase))
                fresh = select[lane] == cycle - 1
                if slot is None:
                    first = (lane, phase) in schedule.empty_first
                    product = ("zero", first) if fresh else ("term", first, False, STALE, STALE, None)
                else:
                    tone = self.tone(slot.cycle)
                    if tone is not None and not fresh:
                        self.fail(tone, "lane %d takes its operands with selects that were not loaded in the cycle "
                                        "before" % lane)
                    operands = []
                    for side, (kind, name) in zip("ab", slot.sources):
                        if kind == "input":
                            value = read_register
                            if value == (tone, "read register"):
                                value = (tone, name)
                        else:
                            value = tap(name, slot.position)
                        if not fresh:
                            value = ("derived", tone) if tone is not None else STALE
                        if tone is not None and not self.expect(tone, value, (tone, name),
                                                                "lane %d operand %s" % (lane, side)):
                            value = ("derived", tone)
                        operands.append(value)
                    product = ("term", slot.first, slot.sub, operands[0], operands[1], slot)
                if lanes_open:
                    next_stage1[lane] = (cycle, product)

                # stage 2 adds the term of the cycle before
                loaded, term = stage1[lane]
                before = schedule.slots.get((lane, (cycle - 1) % interval))
                tone = self.tone(before.cycle + 1) if before is not None else None
                if loaded != cycle - 1:
                    if tone is not None:
                        self.fail(tone, "lane %d stage 2 reads a stage 1 register that was not loaded in the cycle "
                                        "before" % lane)
                    total[lane] = ("derived", tone) if tone is not None else STALE
                elif term[0] == "zero":
                    total[lane] = [] if term[1] else accumulator[lane]
                else:
                    _, first, sub, left, right, slot = term
                    base = [] if first else accumulator[lane]
                    if not first and tone is not None:
                        names = self.base[(slot.lane, slot.phase)]
                        if names is None:
                            if base != ("derived", tone):
                                found = describe(schedule, base)
                                self.fail(tone, "lane %d adds a term without LANE_FIRST to an accumulator that holds "
                                                "%s, before any term of the tone's own" % (lane, found))
                            base = ("derived", tone)
                        elif not self.expect(tone, base, tone_terms(names, tone),
                                             "lane %d stage 2, adding to its accumulator," % lane):
                            base = ("derived", tone)
                    derived = [value for value in (left, right) if value[0] == "derived"]
                    if derived:
                        total[lane] = derived[0]
                    elif isinstance(base, list):
                        total[lane] = base + [(sub, left, right)]
                    else:
                        total[lane] = base
            lane_output = list(accumulator)
            next_accumulator = total if lanes_open else accumulator
            next_select = [cycle if lanes_open else select[lane] for lane in range(lanes)]

            # input normalizer, which takes the tone read two cycles before
            next_read_register = read_register
            if self.gate(NORMALIZE_CYCLE).enabled(cycle, starts):
                tone = self.tone(NORMALIZE_CYCLE)
                next_read_register = (tone, "read register") if tone is not None else GARBAGE
                producer_next = {"ishift": (tone, "ishift") if tone is not None else GARBAGE}
            else:
                producer_next = {}

            # captures, stage 1, rounding units and stage 2 of each group
            next_captured = {name: list(values) for name, values in captured.items()}
            next_stage1_unit = dict(stage1_unit)
            next_held = dict(held)
            next_packer_stage2 = packer_stage2
            for group in schedule.groups:
                for index, (capture_cycle, lane, source) in enumerate(group.captures):
                    if not self.gate(capture_cycle).enabled(cycle, starts):
                        continue
                    member = group.members[index]
                    tone = self.tone(capture_cycle)
                    if lane == COPY:
                        want = (tone, "read register")
                        found = read_register
                        where = "the copy %s, taken from the read register," % member
                    else:
                        want = op_terms(schedule, member, tone)
                        found = lane_output[lane]
                        where = "the capture of %s from lane %d" % (member, lane)
                    next_captured[group.name][index] = self.load(tone, [(found, want, where)], (tone, member))

                if self.gate(group.stage1).enabled(cycle, starts):
                    tone = self.tone(group.stage1)
                    position = group.stage1 // interval
                    reads = [(captured[group.name][index], (tone, member), "%s stage 1" % group.label)
                             for index, member in enumerate(group.members)]
                    reads += [(tap(name, position), (tone, name), "%s stage 1" % group.label)
                              for name in STAGE1_EXPONENTS[group.name]]
                    result = self.load(tone, reads, (tone, "%s stage 1" % group.label))
                    next_stage1_unit[group.name] = result
                    next_held[group.name] = (tone, "%s held exponents" % group.label) if result[0] == tone else result

                for index, member in enumerate(group.members):
                    round_cycle = group.rounds[index]
                    if not self.gate(round_cycle).enabled(cycle, starts):
                        continue
                    tone = self.tone(round_cycle)
                    where = "the unit that rounds %s" % member
                    reads = [(captured[group.name][index], (tone, member), where),
                             (stage1_unit[group.name], (tone, "%s stage 1" % group.label), where)]
                    if STAGE1_EXPONENTS[group.name]:
                        reads.append((held[group.name], (tone, "%s held exponents" % group.label), where))
                    producer_next[member] = self.load(tone, reads, (tone, member))

                if self.gate(group.stage1, 1).enabled(cycle, starts):
                    tone = self.tone(group.stage1 + 1)
                    where = "%s stage 2" % group.label
                    reads = [(stage1_unit[group.name], (tone, "%s stage 1" % group.label), where)]
                    if group.name == "KO":
                        position = (group.stage1 + 1) // interval
                        reads += [(tap(name, position), (tone, name), where) for name in ("ishift", "pzero")]
                        next_packer_stage2 = self.load(tone, reads, (tone, where))
                    else:
                        producer_next[group.exponent] = self.load(tone, reads, (tone, group.exponent))

            # reciprocal normalizer and its result register
            next_normalizer = normalizer
            if self.gate(schedule.norm_cycle).enabled(cycle, starts):
                tone = self.tone(schedule.norm_cycle)
                where = "the normalizer"
                position = schedule.norm_cycle // interval
                reads = [(lane_output[schedule.norm_lane], op_terms(schedule, "P", tone), where)]
                reads += [(tap(name, position), (tone, name), where) for name in ("E1", "E3")]
                next_normalizer = self.load(tone, reads, (tone, "normalizer stage 1"))
            if self.gate(schedule.norm_cycle, 1).enabled(cycle, starts):
                tone = self.tone(schedule.norm_cycle + 1)
                result = self.load(tone, [(normalizer, (tone, "normalizer stage 1"), "the normalizer result")],
                                   (tone, "normalizer result"))
                for name in NORMALIZER_OUTPUTS:
                    producer_next[name] = (tone, name) if result[0] == tone else result

            # newton glue, and the x1 clamp on the lane's stage 2 sum
            for index, name in enumerate(NEWTON):
                value = graph.GLUE[name]
                if name == LANE_CLAMPED:
                    glue_cycle, found = schedule.x1_cycle, total[schedule.x1_lane]
                else:
                    glue_cycle, found = schedule.glue_cycle[index], lane_output[schedule.glue_lane[index]]
                if not self.gate(glue_cycle).enabled(cycle, starts):
                    continue
                tone = self.tone(glue_cycle)
                where = "the glue of %s" % name
                reads = [(found, op_terms(schedule, name, tone), where)]
                if name == "x2p":
                    reads.append((tap("psign", glue_cycle // interval), (tone, "psign"), where))
                producer_next[value] = self.load(tone, reads, (tone, value))

            # output words at the banks' write registers
            for word, members in ((0, range(8)), (1, range(8, 16))):
                tone = self.tone(schedule.latency - 2 + word)
                if tone is None:
                    continue
                where = "output word %d" % word
                self.expect(tone, packer_stage2, (tone, "packer stage 2"), where)
                for index in members:
                    member = graph.GROUPS[-1][1][index]
                    self.expect(tone, producer[member], (tone, member), where)

            # store chains
            next_chains = {name: dict(registers) for name, registers in chains.items()}
            for name, gate in chain_gates.items():
                if gate.enabled(cycle, starts):
                    _, first, last = schedule.chain[name]
                    for position in range(first + 1, last + 1):
                        next_chains[name][position] = tap(name, position - 1)

            select, stage1, accumulator = next_select, next_stage1, next_accumulator
            read_register = next_read_register
            producer.update(producer_next)
            chains = next_chains
            captured, stage1_unit, held = next_captured, next_stage1_unit, next_held
            normalizer = next_normalizer
            packer_stage2 = next_packer_stage2
        return self.errors

    def tone(self, relative):
        """The tone whose cycle `relative` is the current cycle."""
        for number, start in enumerate(self.starts):
            if self.cycle - start == relative:
                return number
        return None

    def fail(self, tone, message):
        self.checked += 1
        self.errors.append("%s, tone %d, cycle %d: %s" % (self.label, tone, self.cycle - self.starts[tone], message))

    def expect(self, tone, found, want, where):
        self.checked += 1
        if found == want:
            return True
        if found != ("derived", tone):
            self.errors.append("%s, tone %d, cycle %d: %s finds %s, not %s"
                               % (self.label, tone, self.cycle - self.starts[tone], where,
                                  describe(self.schedule, found), describe(self.schedule, want)))
        return False

    def load(self, tone, reads, tag):
        """The value that a gated register takes: tag when every read is good, a mark of the bad read when
        one is not, and garbage when no tone's schedule loads it in this cycle."""
        if tone is None:
            return GARBAGE
        good = True
        for found, want, where in reads:
            good = self.expect(tone, found, want, where) and good
        return tag if good else ("derived", tone)


def describe(schedule, value):
    if value == STALE:
        return "a stale value"
    if value == ABSENT:
        return "no register"
    if value == GARBAGE:
        return "a value loaded for no tone"
    if isinstance(value, tuple) and value[0] == "derived":
        return "a value of tone %s built on a bad read" % value[1]
    if isinstance(value, tuple):
        return "%s of tone %d" % (value[1], value[0])
    if not value:
        return "an empty sum"
    tags = [tag for _, left, right in value for tag in (left, right)]
    tones = sorted({tag[0] for tag in tags if isinstance(tag[0], int)})
    if len(tones) != 1 or any(not isinstance(tag[0], int) for tag in tags):
        return "a sum with stale or mixed operands (%d terms)" % len(value)
    tone = tones[0]
    for op in schedule.ops:
        if op_terms(schedule, op, tone) == value:
            return "%s of tone %d" % (op, tone)
    for op in schedule.ops:
        if op_terms(schedule, op, tone)[:len(value)] == value:
            return "the first %d terms of %s of tone %d" % (len(value), op, tone)
    return "a sum of %d terms of tone %d that is no operation's" % (len(value), tone)


def scenarios(schedule):
    """Start cycles of the tones of each replay."""
    interval = schedule.interval
    result = [("first tone from stale registers", [0])]
    for gap in range(1, schedule.stages + 2):
        result.append(("tone %d intervals after another" % gap if gap > 1 else "tone right after another",
                       [0, gap * interval]))
    result.append(("tone after a long idle", [0, (schedule.stages + 10) * interval]))
    result.append(("%d tones back to back" % (schedule.stages + 3),
                   [number * interval for number in range(schedule.stages + 3)]))
    return result


def check(path, gates_class=Gates):
    """Report lines and failures of the package at path."""
    scalars, tables = parse_package(path)
    schedule = Schedule(scalars, tables)
    gates = gates_class(schedule)
    lines = []

    # windows by group
    rows, failures = window_table(schedule, gates)
    lines.append("gated register windows, in cycles of one tone (loads at the end of the cycle)")
    lines.append("")
    row_format = "%-20s %6s %6s  %-26s %-44s %s"
    lines.append(row_format % ("group", "first", "last", "reads", "gate enable", "open for the tone"))
    for group, row in sorted(rows.items(), key=lambda item: (not item[0].startswith("lane "), min(item[1]["loads"]),
                                                             item[0])):
        enable = row["gates"][0] if len(row["gates"]) == 1 else "each load's phase & its stage"
        lines.append(row_format % (group, min(row["loads"]), max(row["loads"]), span(row["reads"]), enable,
                                   span(row["open"])))

    # lanes' window and the gate's margin
    lane_rows = [row for group, row in rows.items() if group.startswith("lane ")]
    first_load = min(min(row["loads"]) for row in lane_rows)
    last_load = max(max(row["loads"]) for row in lane_rows)
    last_read = max(max(row["reads"]) for row in lane_rows)
    lane_open = opening(gates.lanes, schedule)
    lines.append("")
    lines.append("lanes: first load at the end of cycle %d, last load at the end of cycle %d, last read in cycle %d"
                 % (first_load, last_load, last_read))
    if lane_open:
        lines.append("lanes' gate: open from cycle %d, %d cycles before the first load, through cycle %d, %d after "
                     "the last load and %d after the last read"
                     % (min(lane_open), first_load - min(lane_open), max(lane_open), max(lane_open) - last_load,
                        max(lane_open) - last_read))

    # static read before write on the lanes
    for (lane, phase), slot in sorted(schedule.slots.items()):
        if not slot.first and schedule.base_terms(slot) is None:
            failures.append("lane %d phase %d (cycle %d) adds a term without LANE_FIRST, and no first term of the "
                            "same tone leads to it" % (lane, phase, slot.cycle))

    # replays from poison
    replay = Replay(schedule, gates)
    lines.append("")
    read_failures = []
    for label, starts in scenarios(schedule):
        errors = replay.run(label, starts)
        lines.append("replay, %s: tones at cycles %s, %d reads checked, %d failed"
                     % (label, ", ".join(str(start) for start in starts), replay.checked, len(errors)))
        read_failures += errors
    failures += read_failures
    if read_failures:
        failures.append("%d reads of values that the tone's own schedule did not write" % len(read_failures))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="clock gate windows of the MINV datapath from its schedule package")
    parser.add_argument("package")
    arguments = parser.parse_args()
    try:
        lines, failures = check(arguments.package)
    except (OSError, ValueError, KeyError, IndexError) as problem:
        print("FAIL cannot read the package %s: %s" % (arguments.package, problem))
        return 2
    for line in lines:
        print(line)
    print("")
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    print("PASS every gated load inside its gate's opening, every read of a tone's own value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
