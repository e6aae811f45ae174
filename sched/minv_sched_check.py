#!/usr/bin/env python3
"""Independent check of a written schedule package, replayed cycle by cycle over consecutive tones.

Registers hold tags (tone, value name) instead of data, so a consumer that sees another tone's value, or a
partial sum, is caught where it reads.
"""

import argparse
import math
import os
import re
import sys
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import minv_graph as graph  # noqa: E402

NEWTON = ["y0", "x1p", "y1", "x2p"]
LANE_CLAMPED = "x1p"
NORMALIZER_OUTPUTS = ["m", "x0", "EPn", "psign", "pzero"]
STAGE1_EXPONENTS = {
    "K1": [], "K2": ["E1"], "K3": ["E1", "E2"], "KN": ["E1", "E2", "E3"],
    "KO": ["EN", "EPn"],
}


def parse_package(path):
    """localparam scalars and packed tables of the package, tables as lists with index 0 first."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    scalars, tables = {}, {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;", text):
        scalars[name] = int(value)
    pattern = r"localparam\s+logic\s*\[\s*(\d+)\s*\*\s*(\d+)\s*-\s*1\s*:\s*0\s*\]\s*(\w+)\s*=\s*\{([^}]*)\}\s*;"
    for count, width, name, body in re.findall(pattern, text):
        count, width = int(count), int(width)
        fields = []
        for item in body.split(","):
            match = re.fullmatch(r"\s*(\d+)'([bdh])([0-9a-fA-F_]+)\s*", item)
            if not match:
                raise ValueError("%s: cannot read field %r" % (name, item.strip()))
            size, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
            if size != width or value >= 2 ** width:
                raise ValueError("%s: field %r is not %d bits" % (name, item.strip(), width))
            fields.append(value)
        if len(fields) != count:
            raise ValueError("%s: %d fields, %d declared" % (name, len(fields), count))
        tables[name] = list(reversed(fields))
    if "package minv_schedule_pkg;" not in text or "endpackage" not in text:
        raise ValueError("no package minv_schedule_pkg")
    return scalars, tables


class Checker:
    def __init__(self, scalars, tables):
        self.scalars = scalars
        self.tables = tables
        self.errors = []

    def error(self, message):
        if message not in self.errors:
            self.errors.append(message)

    def need(self, names, where):
        missing = [name for name in names if name not in where]
        if missing:
            raise ValueError("missing from the package: " + ", ".join(missing))

    def static(self):
        scalars, tables = self.scalars, self.tables
        self.need(["MULTIPLIERS", "INTERVAL", "LATENCY", "POSITIONS", "NVALUES", "NEXPONENTS", "NGROUPS",
                   "MAXMEMBERS", "NORM_CYCLE", "NORM_LANE"], scalars)
        self.need(["LANE_VALID", "LANE_SRC_A", "LANE_SRC_B", "LANE_POS", "LANE_FIRST", "LANE_SUB",
                   "VAL_WCYCLE", "VAL_FIRST", "VAL_LAST", "EXP_WCYCLE", "EXP_FIRST", "EXP_LAST",
                   "CAP_CYCLE", "CAP_LANE", "CAP_BRR", "GRP_C1", "RND_CYCLE", "RND_UNIT", "GRP_UNITS", "GLUE_CYCLE", "GLUE_LANE", "SEED"], tables)
        lanes = scalars["MULTIPLIERS"]
        interval = scalars["INTERVAL"]
        self.lanes, self.interval = lanes, interval
        window_first, window_last = 3, interval + 2
        if not 6 <= lanes <= 10:
            self.error("MULTIPLIERS %d is outside 6 to 10" % lanes)
        if interval != math.ceil(128 / lanes):
            self.error("INTERVAL %d is not ceil(128 / %d)" % (interval, lanes))
        for name, value in (("NVALUES", len(graph.VALUES)), ("NEXPONENTS", len(graph.EXPONENTS)),
                            ("NGROUPS", len(graph.GROUPS)), ("MAXMEMBERS", 16)):
            if scalars[name] != value:
                self.error("%s is %d, the graph has %d" % (name, scalars[name], value))
        for prefix, names in (("V_", graph.VALUES), ("X_", graph.EXPONENTS),
                              ("G_", [group for group, _, _ in graph.GROUPS])):
            for index, name in enumerate(names):
                if scalars.get(prefix + name.upper()) != index:
                    self.error("%s%s is not %d" % (prefix, name.upper(), index))
        sizes = {"LANE_VALID": lanes * interval, "LANE_SRC_A": lanes * interval,
                 "LANE_SRC_B": lanes * interval, "LANE_POS": lanes * interval,
                 "LANE_FIRST": lanes * interval, "LANE_SUB": lanes * interval,
                 "VAL_WCYCLE": 49, "VAL_FIRST": 49, "VAL_LAST": 49,
                 "EXP_WCYCLE": len(graph.EXPONENTS), "EXP_FIRST": len(graph.EXPONENTS),
                 "EXP_LAST": len(graph.EXPONENTS), "CAP_CYCLE": 16 * len(graph.GROUPS),
                 "CAP_LANE": 16 * len(graph.GROUPS), "CAP_BRR": 16 * len(graph.GROUPS), "GRP_C1": len(graph.GROUPS),
                 "RND_CYCLE": 16 * len(graph.GROUPS), "RND_UNIT": 16 * len(graph.GROUPS),
                 "GRP_UNITS": len(graph.GROUPS),
                 "GLUE_CYCLE": 4, "GLUE_LANE": 4, "SEED": 128}
        for name, size in sizes.items():
            if len(tables[name]) != size:
                raise ValueError("%s has %d entries, %d expected" % (name, len(tables[name]), size))

        # seed table
        for index, seed in enumerate(tables["SEED"]):
            divisor = 65536 + 512 * index + 256
            if seed != (2 * 2 ** 33 + divisor) // (2 * divisor):
                self.error("SEED[%d] is %d" % (index, seed))

        # chains and their names
        self.chain = {}
        for names, prefix in ((graph.VALUES, "VAL_"), (graph.EXPONENTS, "EXP_")):
            for index, name in enumerate(names):
                write = tables[prefix + "WCYCLE"][index]
                first = tables[prefix + "FIRST"][index]
                last = tables[prefix + "LAST"][index]
                if first != (write + 1) // interval:
                    self.error("%s is written in %d but its chain starts at position %d" % (name, write, first))
                if last < first:
                    self.error("%s has no chain position (%d..%d)" % (name, first, last))
                self.chain[name] = (write, first, last)
        positions = max(last for _, _, last in self.chain.values()) + 1
        if scalars["POSITIONS"] != positions:
            self.error("POSITIONS is %d, the chains need %d" % (scalars["POSITIONS"], positions))

        # every term of the graph exactly once on the lanes
        wanted = Counter()
        for _, _, terms in graph.OPS:
            for sign, left, right in terms:
                wanted[(sign < 0, left, right)] += 1
        placed = Counter()
        for slot in range(lanes * interval):
            if tables["LANE_VALID"][slot]:
                placed[(bool(tables["LANE_SUB"][slot]), self.source_name(tables["LANE_SRC_A"][slot]),
                        self.source_name(tables["LANE_SRC_B"][slot]))] += 1
        for term, count in (wanted - placed).items():
            self.error("term %s%s*%s is missing from the lane program (two terms on one lane phase)"
                       % ("-" if term[0] else "+", term[1], term[2]))
        for term, count in (placed - wanted).items():
            self.error("term %s%s*%s is on the lanes but not in the graph"
                       % ("-" if term[0] else "+", term[1], term[2]))

        # read register window of lane operands
        for slot in range(lanes * interval):
            if not tables["LANE_VALID"][slot]:
                continue
            cycle = tables["LANE_POS"][slot] * interval + slot % interval
            for column in ("LANE_SRC_A", "LANE_SRC_B"):
                if tables[column][slot] < 16 and not window_first <= cycle <= window_last:
                    self.error("lane %d phase %d reads the normalized read register in cycle %d, outside %d..%d"
                               % (slot // interval, slot % interval, cycle, window_first, window_last))

        # renormalizer windows
        self.members = {}
        for group_index, (group, members, _) in enumerate(graph.GROUPS):
            stage1 = tables["GRP_C1"][group_index]
            captures = []
            for member_index, member in enumerate(members):
                slot = group_index * 16 + member_index
                cycle = tables["CAP_CYCLE"][slot]
                lane = tables["CAP_LANE"][slot]
                captures.append(cycle)
                if member in graph.COPIES:
                    if lane != 255:
                        self.error("copy %s is not taken from the normalized read register" % member)
                    if not window_first <= cycle <= window_last:
                        self.error("copy %s is captured in %d, outside the read register window %d..%d"
                                   % (member, cycle, window_first, window_last))
                elif lane >= lanes:
                    self.error("%s is captured from lane %d" % (member, lane))
            if max(captures) - min(captures) > interval - 2:
                self.error("group %s captures from %d to %d, a window over %d"
                           % (group, min(captures), max(captures), interval - 2))
            if stage1 <= max(captures):
                self.error("group %s stage 1 in %d is not after its last capture in %d"
                           % (group, stage1, max(captures)))
            if stage1 > min(captures) + interval - 1:
                self.error("group %s stage 1 in %d is later than its first capture %d + %d"
                           % (group, stage1, min(captures), interval - 1))
            units = tables["GRP_UNITS"][group_index]
            busy = set()
            for member_index, member in enumerate(members):
                slot = group_index * 16 + member_index
                cycle, unit = tables["RND_CYCLE"][slot], tables["RND_UNIT"][slot]
                if unit >= units:
                    self.error("%s is rounded by unit %d, group %s has %d" % (member, unit, group, units))
                if (unit, cycle % interval) in busy:
                    self.error("unit %d of group %s takes two members in phase %d" % (unit, group, cycle % interval))
                busy.add((unit, cycle % interval))
                if not stage1 + 1 <= cycle <= stage1 + interval - 1:
                    self.error("%s is rounded in %d, outside %d..%d after stage 1 of %s"
                               % (member, cycle, stage1 + 1, stage1 + interval - 1, group))
            self.members[group] = (stage1, members)

        # producers of the store values
        for group, (stage1, members) in self.members.items():
            exponent = [x for g, _, x in graph.GROUPS if g == group][0]
            base = [g for g, _, _ in graph.GROUPS].index(group) * 16
            written = {name: tables["RND_CYCLE"][base + index] for index, name in enumerate(members)}
            written[exponent] = stage1 + 1
            for name in members + [exponent]:
                if name in self.chain and self.chain[name][0] != written[name]:
                    self.error("%s is written in %d, group %s writes it in %d"
                               % (name, self.chain[name][0], group, written[name]))
        for name in NORMALIZER_OUTPUTS:
            if self.chain[name][0] != scalars["NORM_CYCLE"] + 1:
                self.error("%s is written in %d, the normalizer writes it in %d"
                           % (name, self.chain[name][0], scalars["NORM_CYCLE"] + 1))
        for index, name in enumerate(NEWTON):
            value = graph.GLUE[name]
            written = tables["GLUE_CYCLE"][index] - (name == LANE_CLAMPED)
            if self.chain[value][0] != written:
                self.error("%s is written in %d, the %s writes it in %d"
                           % (value, self.chain[value][0],
                              "lane" if name == LANE_CLAMPED else "glue", written))
        if self.chain["ishift"][0] != 2:
            self.error("ishift is written in %d, the input normalizer writes it in 2" % self.chain["ishift"][0])
        phases = [cycle % interval for cycle, name in zip(tables["GLUE_CYCLE"], NEWTON) if name != LANE_CLAMPED]
        if len(set(phases)) != len(phases):
            self.error("two newton products reach the glue in one phase")

        # latency
        latency = scalars["LATENCY"]
        packer_base = [g for g, _, _ in graph.GROUPS].index("KO") * 16
        packer_rounds = tables["RND_CYCLE"][packer_base:packer_base + len(self.members["KO"][1])]
        if latency != max(packer_rounds) + 3:
            self.error("LATENCY %d is not the packer's last rounding %d + 3" % (latency, max(packer_rounds)))
        if max(packer_rounds) + 2 > min(packer_rounds) + interval - 1:
            self.error("packer results of a tone are overwritten before its words are taken")
        if latency > 80:
            self.error("LATENCY %d is over 80" % latency)

    def source_name(self, source):
        if source < 16:
            return graph.INPUTS[source]
        if source - 16 < len(graph.VALUES):
            return graph.VALUES[source - 16]
        return "source%d" % source

    def cost(self):
        total = 0
        for name, (_, first, last) in self.chain.items():
            if name in graph.VALUES:
                bits = 18
            elif name in ("psign", "pzero"):
                bits = 1
            elif name == "ishift":
                bits = 4
            else:
                bits = 10
            total += bits * (last - first + 1)
        return total

    def simulate(self, tones):
        """Tags through the read register, lanes, renormalizers, store and reciprocal."""
        tables, scalars = self.tables, self.scalars
        interval, lanes = self.interval, self.lanes
        latency = scalars["LATENCY"]
        ops = {name: terms for name, _, terms in graph.OPS}
        norm_cycle, norm_lane = scalars["NORM_CYCLE"], scalars["NORM_LANE"]
        group_index = {group: index for index, (group, _, _) in enumerate(graph.GROUPS)}

        read_register = [None] * 16
        stage1_term = [None] * lanes
        accumulator = [None] * lanes
        output = [None] * lanes
        chains = {name: {position: None for position in range(first, last + 1)}
                  for name, (_, first, last) in self.chain.items()}
        captured = {group: [None] * len(members) for group, (_, members) in self.members.items()}
        renormalized = {group: None for group in self.members}
        normalized = None
        finished = []
        rounded = {}

        def expect_sum(tag_list, op, tone, where):
            """True when a lane output is op's whole sum for tone."""
            want = [(sign < 0, (tone, left), (tone, right)) for sign, left, right in ops[op]]
            if tag_list is None:
                self.error("%s: lane output is empty in that cycle (tone %d)" % (where, tone))
                return False
            got = [(sub, left, right) for sub, left, right in tag_list]
            if got != want:
                self.error("%s: lane output holds %s, not %s of tone %d"
                           % (where, describe(got), op, tone))
                return False
            return True

        def read_chain(name, position, tone, where):
            if position not in chains[name]:
                _, first, last = self.chain[name]
                self.error("%s reads %s at position %d, its chain is %d..%d"
                           % (where, name, position, first, last))
                return None
            tag = chains[name][position]
            if tone is not None and tag != (tone, name):
                self.error("%s reads %s at position %d and finds %s, not tone %d"
                           % (where, name, position, describe_tag(tag), tone))
            return tag

        def held_members(group, members, tone, where, only=None):
            """True when every capture register of group (or only the one named) holds its member of tone."""
            if tone is None:
                return True
            good = True
            for index, member in enumerate(members):
                if only is not None and member != only:
                    continue
                held = captured[group][index]
                if member in graph.COPIES:
                    if held != ("copy", (tone, graph.COPIES[member])):
                        self.error("%s: copy %s holds %s, not tone %d"
                                   % (where, member, describe_tag(held and held[1]), tone))
                        good = False
                elif held is None or held[0] != "lane":
                    self.error("%s: %s was never captured" % (where, member))
                    good = False
                elif not expect_sum(held[1], member, tone, "%s, member %s" % (where, member)):
                    good = False
            return good

        def tone_of(cycle, relative):
            tone, rest = divmod(cycle - relative, interval)
            if rest == 0 and 0 <= tone < tones:
                return tone
            return None

        end = (tones - 1) * interval + latency + 2 * interval
        for cycle in range(end):
            phase = cycle % interval
            writes = {}

            # lane stage 2 and outputs
            next_output = [None] * lanes
            for lane in range(lanes):
                term = stage1_term[lane]
                if term is None:
                    continue
                first, entry = term
                accumulator[lane] = [entry] if first else (accumulator[lane] or []) + [entry]
                next_output[lane] = list(accumulator[lane])

            # lane stage 1
            next_stage1 = [None] * lanes
            for lane in range(lanes):
                slot = lane * interval + phase
                if not tables["LANE_VALID"][slot]:
                    continue
                position = tables["LANE_POS"][slot]
                tags = []
                for column in ("LANE_SRC_A", "LANE_SRC_B"):
                    source = tables[column][slot]
                    if source < 16:
                        tags.append(read_register[source])
                    else:
                        name = self.source_name(source)
                        if name not in chains:
                            self.error("lane %d phase %d reads unknown source %d" % (lane, phase, source))
                            tags.append(None)
                        else:
                            tags.append(read_chain(name, position, None, "lane %d phase %d" % (lane, phase)))
                next_stage1[lane] = (bool(tables["LANE_FIRST"][slot]),
                                     (bool(tables["LANE_SUB"][slot]), tags[0], tags[1]))

            # group captures, stage 1 and stage 2
            next_captured = {group: list(values) for group, values in captured.items()}
            next_renormalized = dict(renormalized)
            for group, (stage1, members) in self.members.items():
                base = group_index[group] * 16
                for index, member in enumerate(members):
                    if tables["CAP_CYCLE"][base + index] % interval != phase:
                        continue
                    lane = tables["CAP_LANE"][base + index]
                    if lane == 255:
                        next_captured[group][index] = ("copy", read_register[tables["CAP_BRR"][base + index]])
                    elif lane < lanes:
                        next_captured[group][index] = ("lane", output[lane])

                if stage1 % interval == phase:
                    tone = tone_of(cycle, stage1)
                    where = "group %s stage 1 in %d" % (group, stage1)
                    good = held_members(group, members, tone, where)
                    for exponent in STAGE1_EXPONENTS[group]:
                        tag = read_chain(exponent, stage1 // interval, tone, where)
                        good = good and (tone is None or tag == (tone, exponent))
                    next_renormalized[group] = (tone, good)

                held = renormalized[group]
                if (stage1 + 1) % interval == phase:
                    tone = tone_of(cycle, stage1 + 1)
                    if group == "KO":
                        read_chain("pzero", (stage1 + 1) // interval, tone, "packer stage 2")
                        read_chain("ishift", (stage1 + 1) // interval, tone, "packer stage 2")
                        if tone is not None and (held is None or held[0] != tone):
                            self.error("packer stage 2 of tone %d has no stage 1 of that tone" % tone)
                    elif held is not None and held[0] is not None:
                        exponent = [x for g, _, x in graph.GROUPS if g == group][0]
                        writes[exponent] = (held[0], exponent)

                # each unit takes its member while stage 1 and the capture still hold the member's tone
                for index, member in enumerate(members):
                    round_cycle = tables["RND_CYCLE"][base + index]
                    if round_cycle % interval != phase:
                        continue
                    tone = tone_of(cycle, round_cycle)
                    if tone is None:
                        continue
                    where = "unit %d of %s in %d" % (tables["RND_UNIT"][base + index], group, round_cycle)
                    good = held_members(group, members, tone, where, only=member)
                    if held is None or held[0] != tone:
                        self.error("%s rounds %s of tone %d without that tone's stage 1" % (where, member, tone))
                        good = False
                    elif not held[1]:
                        good = False
                    if good:
                        writes[member] = (tone, member)
                        rounded.setdefault((group, tone), set()).add(member)
                if group == "KO":
                    last_round = max(tables["RND_CYCLE"][base + index] for index in range(len(members)))
                    tone = tone_of(cycle, last_round) if last_round % interval == phase else None
                    if tone is not None and rounded.get((group, tone)) == set(members):
                        finished.append((tone, cycle + 3))

            # normalizer
            if norm_cycle % interval == phase:
                tone = tone_of(cycle, norm_cycle)
                if tone is not None:
                    expect_sum(output[norm_lane], "P", tone, "normalizer in %d" % norm_cycle)
                    for exponent in ("E1", "E3"):
                        read_chain(exponent, norm_cycle // interval, tone, "normalizer stage 1")
                normalized = tone
            if (norm_cycle + 1) % interval == phase:
                tone = tone_of(cycle, norm_cycle + 1)
                if tone is not None:
                    if normalized == tone:
                        for name in NORMALIZER_OUTPUTS:
                            writes[name] = (tone, name)

            # newton glue, and the clamp in the lane's stage 2
            for index, name in enumerate(NEWTON):
                glue_cycle = tables["GLUE_CYCLE"][index]
                sums = output
                if name == LANE_CLAMPED:
                    glue_cycle -= 1
                    sums = next_output
                if glue_cycle % interval != phase:
                    continue
                tone = tone_of(cycle, glue_cycle)
                if tone is None:
                    continue
                lane = tables["GLUE_LANE"][index]
                good = lane < lanes and expect_sum(sums[lane], name, tone, "glue of %s in %d" % (name, glue_cycle))
                if name == "x2p":
                    good = read_chain("psign", glue_cycle // interval, tone, "glue of x2p") == (tone, "psign") and good
                if good:
                    writes[graph.GLUE[name]] = (tone, graph.GLUE[name])

            if cycle % interval == 2 and 0 <= (cycle - 2) // interval < tones:
                writes["ishift"] = ((cycle - 2) // interval, "ishift")

            # store chains step at the phase-0 edge, then take their writes
            for name, (write, first, last) in self.chain.items():
                registers = chains[name]
                if (cycle + 1) % interval == 0:
                    for position in range(last, first, -1):
                        registers[position] = registers[position - 1]
                if write % interval == phase:
                    tone = tone_of(cycle, write)
                    if tone is not None:
                        registers[first] = writes.get(name, ("garbage", name))
                    elif cycle >= write:
                        registers[first] = ("unused", name)

            # the normalized read register takes the tone read two cycles before, with its shift
            if phase == 2 % interval and 0 <= (cycle - 2) // interval < tones:
                tone = (cycle - 2) // interval
                read_register = [(tone, name) for name in graph.INPUTS]
            elif phase == 2 % interval:
                read_register = [None] * 16

            stage1_term = next_stage1
            output = next_output
            captured = next_captured
            renormalized = next_renormalized

        done = sorted(finished)
        for tone in range(tones):
            times = [cycle for number, cycle in done if number == tone]
            if not times:
                self.error("tone %d never reached the packer" % tone)
            elif times[0] != tone * interval + latency:
                self.error("tone %d word 1 in %d, not %d" % (tone, times[0], tone * interval + latency))


def describe_tag(tag):
    if tag is None:
        return "nothing"
    return "%s of tone %s" % (tag[1], tag[0])


def describe(terms):
    parts = []
    for sub, left, right in terms[:6]:
        parts.append("%s%s*%s" % ("-" if sub else "+", describe_tag(left), describe_tag(right)))
    return " ".join(parts) if parts else "nothing"


def check_package(path, tones=None):
    """Violations of the package at path, an empty list when it is clean."""
    try:
        scalars, tables = parse_package(path)
        checker = Checker(scalars, tables)
        checker.static()
    except (ValueError, KeyError) as problem:
        return ["unreadable package: %s" % problem]
    if tones is None:
        tones = math.ceil(scalars["LATENCY"] / checker.interval) + 3
    checker.simulate(tones)
    return checker.errors


def main():
    parser = argparse.ArgumentParser(description="check a MINV schedule package")
    parser.add_argument("package")
    parser.add_argument("--tones", type=int)
    arguments = parser.parse_args()
    errors = check_package(arguments.package, arguments.tones)
    for error in errors:
        print("error:", error)
    if errors:
        print("%d violations" % len(errors))
        sys.exit(1)
    scalars, tables = parse_package(arguments.package)
    checker = Checker(scalars, tables)
    checker.static()
    print("package clean: multipliers %d, interval %d, latency %d, cost %d bits"
          % (scalars["MULTIPLIERS"], scalars["INTERVAL"], scalars["LATENCY"], checker.cost()))


if __name__ == "__main__":
    main()
