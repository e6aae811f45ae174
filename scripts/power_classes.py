#!/usr/bin/env python3
"""Power of a sign-off run's per-instance report, summed by class."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ("internal", "switching", "leakage", "total")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT_PINS = {"A_DOUT", "B_DOUT"}
MACRO_PREFIX = "RM_IHPSG13_"
CELL_PREFIX = "sg13g2_"
GATE_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
DELAY = re.compile(r"sg13g2_dlygate")
FILLER = ("sg13g2_fill", "sg13g2_decap")
ANTENNA = ("sg13g2_antenna",)
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
SPARE_PREFIX = "spare_"
SPARE_KINDS = ["flip-flops", "clock gates", "logic", "buffer and delay", "antenna diodes", "tie cells"]
SPARE_DRIVER = re.compile(r"sg13g2_(buf|dlygate)")

UNITS = ["u_datapath", "u_output_banks", "u_input_banks", "u_bist", "u_stream_in", "u_read_port",
         "u_sequencer", "u_status", "u_reset_sync", "ports"]
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|max_cap|wire)\d+$")
REBUILT = re.compile(r"remap\d+$")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
HOLD = re.compile(r"hold\d+$")
SCAN_TREE = re.compile(r"scan_en_tree_\d+$")
TEST_MODE_TREE = re.compile(r"test_mode_(tree_\d+|spares_root)$")
PORT_BUFFER = re.compile(r"(.+?)(?:_(\d+)_)?_buffer\d*$")
COPY_SUFFIX = re.compile(r"_clone\d+$")
CELL_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")
BIT_INDEX = re.compile(r"\[\d+\]$")
BANK = re.compile(r"u_(in|out)_bank(\d+)\.")

MAX_MESSAGES = 20
TOP_ROWS = 15


class InputError(Exception):
    pass


def listing(kind, items):
    items = sorted(items)
    shown = ", ".join(items[:5]) + (" and %d more" % (len(items) - 5) if len(items) > 5 else "")
    return "%d %s: %s" % (len(items), kind, shown)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError("%s: %s" % (path, error))


# per-instance report

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise InputError("%s: empty file" % path)
    if lines[0].split("\t") != HEADER:
        raise InputError("%s: line 1 is not the header '%s'" % (path, "\\t".join(HEADER)))

    rows = {}
    problems = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            problems.append("line %d: %d fields, %d expected" % (number, len(fields), len(HEADER)))
            continue
        values = []
        for column, text in zip(HEADER[2:], fields[2:]):
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                problems.append("line %d: %s '%s' is not a number" % (number, column, text))
                break
            values.append(value)
        else:
            name, cell = fields[0], fields[1]
            if name in rows:
                problems.append("line %d: instance %s given twice" % (number, name))
            elif abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                problems.append("line %d: total_w is not the sum of the other three" % number)
            else:
                rows[name] = (cell, dict(zip(COMPONENTS, values)))
    if not rows and not problems:
        problems.append("no instance below the header")
    if problems:
        more = len(problems) - MAX_MESSAGES
        shown = problems[:MAX_MESSAGES] + (["and %d more lines" % more] if more > 0 else [])
        raise InputError("\n".join("%s: %s" % (path, problem) for problem in shown))
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError("%s: %s" % (path, error))
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or not isinstance(figures.get("power_mw"), (int, float)):
        raise InputError("%s: no figure power_mw" % path)
    return figures


def rounding(value):
    """Half a unit in the last decimal that the figure carries."""
    text = repr(float(value))
    if "e" in text or "." not in text:
        return 5e-7 * abs(value)
    return 0.5 * 10 ** -len(text.split(".")[1])


# routed netlist

TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/
  |\\(?P<escaped>\S+)
  |(?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  |(?P<number>\d+)
  |(?P<punct>[()\[\]{}.,;:=\#])
  |(?P<other>.)""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise InputError("%s: line %d: unexpected character '%s'" % (path, line, match.group()))
        if kind == "escaped":
            tokens.append(("name", match.group("escaped")))
        elif kind == "word":
            tokens.append(("name", match.group()))
        else:
            tokens.append((kind, match.group()))
    return tokens


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def outputs(self, name):
        names = MACRO_OUTPUT_PINS if self.cells[name].startswith(MACRO_PREFIX) else OUTPUT_PINS
        return [self.canonical(net) for pin, nets in self.pins[name].items() if pin in names
                for net in nets if net is not None]

    def inputs(self, name):
        names = MACRO_OUTPUT_PINS if self.cells[name].startswith(MACRO_PREFIX) else OUTPUT_PINS
        return [self.canonical(net) for pin, nets in self.pins[name].items() if pin not in names
                for net in nets if net is not None]


def parse_netlist(path):
    tokens = tokenize(read_text(path), path)
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError("%s: ends inside a statement" % path)
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise InputError("%s: '%s' where '%s' was expected" % (path, token[1], expected))
        position += 1
        return token

    def number():
        kind, value = take()
        if kind != "number":
            raise InputError("%s: '%s' where a number was expected" % (path, value))
        return int(value)

    def bits(name, high, low):
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def span():
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return high, low

    def reference():
        kind, value = take()
        if value == "{":
            nets = []
            while True:
                nets.extend(reference())
                if take()[1] == "}":
                    return nets
        if kind == "constant":
            return [None]
        if kind != "name":
            raise InputError("%s: '%s' where a net was expected" % (path, value))
        if peek() == "[":
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                return bits(value, high, low)
            take("]")
            return ["%s[%d]" % (value, high)]
        if value in netlist.widths:
            return bits(value, *netlist.widths[value])
        return [value]

    if take()[1] != "module":
        raise InputError("%s: does not start with a module" % path)
    take()
    if peek() == "(":
        while take()[1] != ")":
            pass
    take(";")

    while True:
        kind, value = take()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            width = span() if peek() == "[" else None
            while True:
                name = take()[1]
                if width:
                    netlist.widths[name] = width
                if value != "wire":
                    for net in bits(name, *width) if width else [name]:
                        netlist.ports[net] = value
                if take()[1] == ";":
                    break
        elif value == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            if len(left) != len(right):
                raise InputError("%s: assign of %d bits to %d" % (path, len(right), len(left)))
            for target, source in zip(left, right):
                if target is not None and source is not None and target != source:
                    netlist.aliases[target] = source
        elif kind == "name":
            cell = value
            kind, name = take()
            if kind != "name":
                raise InputError("%s: instance of %s has no name" % (path, cell))
            if name in netlist.cells:
                raise InputError("%s: instance %s declared twice" % (path, name))
            take("(")
            pins = {}
            while peek() == ".":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = [] if peek() == ")" else reference()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.cells[name] = cell
            netlist.pins[name] = pins
        else:
            raise InputError("%s: unexpected '%s' in the module" % (path, value))
    if peek() is not None:
        raise InputError("%s: more than one module" % path)
    return netlist


def connect(netlist, path):
    """Driver and loads of every net."""
    drivers = {}
    loads = defaultdict(list)
    for net, direction in netlist.ports.items():
        if direction == "input":
            drivers[netlist.canonical(net)] = ("port", net)
        elif direction == "output":
            loads[netlist.canonical(net)].append(("port", net))
    doubled = []
    for name, cell in netlist.cells.items():
        outputs = MACRO_OUTPUT_PINS if cell.startswith(MACRO_PREFIX) else OUTPUT_PINS
        for pin, nets in netlist.pins[name].items():
            for net in nets:
                if net is None:
                    continue
                net = netlist.canonical(net)
                if pin not in outputs:
                    loads[net].append((name, pin))
                elif net in drivers:
                    doubled.append(net)
                else:
                    drivers[net] = (name, pin)
    if doubled:
        raise InputError("%s: %s" % (path, listing("nets with more than one driver", doubled)))

    # output pins are known by name only, so a cell with an unknown output name leaves its net undriven
    undriven = [net for net in loads if net not in drivers]
    if undriven:
        raise InputError("%s: %s" % (path, listing("nets with loads and no driver", undriven)))
    return drivers, loads


# clone list

def read_clones(path, netlist):
    original = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or not words[1].isdigit() or not words[2].isdigit() or len(words) != 3 + int(words[2]):
            raise InputError("%s: line %d: not 'flop loads copies names...'" % (path, number))
        for copy in words[3:]:
            original[copy] = words[0]
    listed = set(original) | set(original.values())
    missing = [name for name in listed if name not in netlist.cells]
    if missing:
        raise InputError("%s: %s" % (path, listing("flops of the list not in the netlist", missing)))
    unlisted = [name for name, cell in netlist.cells.items()
                if FLOP.match(cell) and COPY_SUFFIX.search(name) and name not in original]
    if unlisted:
        raise InputError("%s: %s" % (path, listing("flop copies in the netlist but not in the list", unlisted)))
    return original


# clock tree

def trace_clock(netlist, loads, clock_port):
    """Forward from the clock port: {repeater: (level, gate above, root net)}, {gate: level} and
    the logic cells that a clock net reaches."""
    if netlist.ports.get(clock_port) != "input":
        raise InputError("no input port %s in the netlist" % clock_port)
    tree = {}
    gates = {}
    into_logic = set()
    root = netlist.canonical(clock_port)
    pending = [(root, 0, None, root)]
    while pending:
        net, level, gate, root = pending.pop()
        for name, pin in loads.get(net, []):
            if name == "port":
                continue
            cell = netlist.cells[name]
            if cell in GATE_CELLS and pin == "CLK":
                if name not in gates:
                    gates[name] = level
                    for out in netlist.outputs(name):
                        pending.append((out, level, name, out))
            elif REPEATER.match(cell):
                if name not in tree:
                    tree[name] = (level + 1, gate, root)
                    for out in netlist.outputs(name):
                        pending.append((out, level + 1, gate, root))
            elif not (FLOP.match(cell) or cell.startswith(MACRO_PREFIX)):
                into_logic.add(name)
    return tree, gates, sorted(into_logic)


def flop_clock(name, netlist, drivers, clock_port):
    """The gate that a flop's clock pin traces back to, None for the clock port, or a reason."""
    nets = netlist.pins[name].get("CLK", [])
    if len(nets) != 1 or nets[0] is None:
        return "no clock pin"
    net = netlist.canonical(nets[0])
    for _ in range(1000):
        driver, port = drivers.get(net, (None, None))
        if driver is None:
            return "undriven clock net %s" % net
        if driver == "port":
            return None if port == clock_port else "clock from port %s" % port
        cell = netlist.cells[driver]
        if cell in GATE_CELLS:
            return driver
        inputs = netlist.inputs(driver)
        if not REPEATER.match(cell) or len(inputs) != 1:
            return "clock from %s (%s)" % (driver, cell)
        net = inputs[0]
    return "clock loop"


# classes

def register_group(name, original):
    base = CELL_SUFFIX.sub("", original.get(name, name))
    return BIT_INDEX.sub("", base)


def spare_kind(cell):
    if FLOP.match(cell):
        return "flip-flops"
    if cell in GATE_CELLS:
        return "clock gates"
    if cell.startswith(ANTENNA):
        return "antenna diodes"
    if cell in TIE_CELLS:
        return "tie cells"
    if SPARE_DRIVER.match(cell):
        return "buffer and delay"
    return "logic"


def named_unit(name, ports):
    if "." in name:
        return name.split(".", 1)[0]
    found = PORT_BUFFER.match(name)
    if found:
        port = found.group(1) if found.group(2) is None else "%s[%s]" % found.groups()
        if port in ports:
            return "ports"
    return None


def classify(netlist, original, tree):
    """(class, item) of every instance; unnamed logic gets the item None, for the forward trace."""
    classes = {}
    unknown = []
    for name, cell in netlist.cells.items():
        if name.startswith(SPARE_PREFIX):
            classes[name] = ("spares", spare_kind(cell))
        elif cell.startswith(MACRO_PREFIX):
            bank = BANK.search(name)
            if bank:
                side = "input" if bank.group(1) == "in" else "output"
                classes[name] = ("srams", "%s bank %s" % (side, bank.group(2)))
            else:
                unknown.append(name)
        elif not cell.startswith(CELL_PREFIX):
            unknown.append(name)
        elif cell.startswith(FILLER):
            classes[name] = ("filler", "filler")
        elif cell.startswith(ANTENNA):
            classes[name] = ("antenna", "antenna")
        elif cell in TIE_CELLS:
            classes[name] = ("tie", "tie high" if cell == "sg13g2_tiehi" else "tie low")
        elif name in tree:
            classes[name] = ("clock tree", tree[name][0])
        elif cell in GATE_CELLS:
            classes[name] = ("clock gates", "clock gates")
        elif FLOP.match(cell):
            classes[name] = ("flops", register_group(name, original))
        elif DELAY.match(cell):
            classes[name] = ("hold", "hold delay cells" if HOLD.match(name) else "other delay cells")
        elif HOLD.match(name):
            classes[name] = ("hold", "hold buffers")
        elif REPAIR.match(name):
            classes[name] = ("repair", REPAIR.match(name).group(1))
        elif SCAN_TREE.match(name):
            classes[name] = ("scan tree", "scan_en tree")
        elif TEST_MODE_TREE.match(name):
            classes[name] = ("scan tree", "test_mode tree")
        elif SYNTHESIS_NAME.match(name) or REBUILT.match(name):
            classes[name] = ("other logic", None)
        else:
            unit = named_unit(name, netlist.ports)
            if unit is None:
                unknown.append(name)
            else:
                classes[name] = ("other logic", unit)
    if unknown:
        raise InputError(listing("instances that no class takes", unknown))
    return classes


def trace_units(netlist, loads, classes):
    """Unit of each unnamed logic cell: the majority among the first registers, macros, gates, named
    cells and output ports that its outputs reach, each counted once."""
    endpoint_bit = {}
    masks = defaultdict(int)

    def endpoint(key, unit):
        endpoint_bit[key] = len(endpoint_bit)
        masks[unit] |= 1 << endpoint_bit[key]

    for name, (group, item) in classes.items():
        if group in ("flops", "srams", "clock gates"):
            endpoint(name, name.split(".", 1)[0])
        # a spare register or gate that a metal-only change has taken ends the trace as a register does
        elif group == "spares" and item in ("flip-flops", "clock gates"):
            endpoint(name, "spares")
        elif group == "other logic" and item is not None:
            endpoint(name, item)
    for port, direction in netlist.ports.items():
        if direction == "output":
            endpoint(("port", port), "ports")

    def successors(node):
        return [("port", pin) if load == "port" else load for net in netlist.outputs(node)
                for load, pin in loads.get(net, [])]

    # depth first, each cell's set of endpoints as an integer of bits
    reach = {}
    active = set()
    unnamed = [name for name, (group, item) in classes.items() if group == "other logic" and item is None]
    for start in unnamed:
        if start in reach:
            continue
        stack = [[start, successors(start), 0]]
        active.add(start)
        while stack:
            frame = stack[-1]
            node, following, index = frame
            if index < len(following):
                frame[2] += 1
                key = following[index]
                if key in endpoint_bit:
                    reach[node] = reach.get(node, 0) | (1 << endpoint_bit[key])
                elif isinstance(key, tuple):
                    continue
                elif key in reach:
                    reach[node] = reach.get(node, 0) | reach[key]
                elif key in active:
                    raise InputError("combinational loop through %s" % key)
                else:
                    active.add(key)
                    stack.append([key, successors(key), 0])
                continue
            stack.pop()
            active.discard(node)
            reach.setdefault(node, 0)
            if stack:
                parent = stack[-1][0]
                reach[parent] = reach.get(parent, 0) | reach[node]

    units = {}
    counts = {"unnamed": len(unnamed), "split": 0, "tied": 0, "unplaced": 0}
    order = UNITS + sorted(unit for unit in masks if unit not in UNITS)
    for name in unnamed:
        bits = reach.get(name, 0)
        found = {unit: (bits & masks[unit]).bit_count() for unit in order}
        found = {unit: count for unit, count in found.items() if count}
        if not found:
            units[name] = "no load reached"
            counts["unplaced"] += 1
            continue
        best = max(found.values())
        leaders = [unit for unit in order if found.get(unit) == best]
        units[name] = leaders[0]
        counts["split"] += len(found) > 1
        counts["tied"] += len(leaders) > 1
    return units, counts


def repair_source(name, netlist, drivers, classes):
    """The first driver above a chain of repair buffers."""
    for _ in range(1000):
        inputs = netlist.inputs(name)
        if len(inputs) != 1:
            return name
        driver, port = drivers.get(inputs[0], (None, None))
        if driver is None:
            return "undriven net %s" % inputs[0]
        if driver == "port":
            return "port %s" % port
        if classes[driver][0] != "repair":
            return driver
        name = driver
    return name


# sums

def new_sum():
    return {"cells": 0, **{component: 0.0 for component in COMPONENTS}}


def add(total, power):
    total["cells"] += 1
    for component in COMPONENTS:
        total[component] += power[component]


def build(arguments):
    rows = read_instances(arguments.instances)
    figures = read_report(arguments.report) if arguments.report else None
    netlist = parse_netlist(arguments.netlist)
    drivers, loads = connect(netlist, arguments.netlist)

    missing = [name for name in rows if name not in netlist.cells]
    if missing:
        raise InputError("%s: %s" % (arguments.instances, listing("instances not in the netlist", missing)))
    # the report may leave out filler or antenna cells, but then every one of them
    listed = {kind for kind in (FILLER, ANTENNA) if any(cell.startswith(kind) for cell, _ in rows.values())}
    absent = [name for name, cell in netlist.cells.items() if name not in rows and not any(
              cell.startswith(kind) and kind not in listed for kind in (FILLER, ANTENNA))]
    if absent:
        raise InputError("%s: %s" % (arguments.instances, listing("netlist instances not in the report", absent)))
    changed = [name for name, (cell, _) in rows.items() if netlist.cells[name] != cell]
    if changed:
        raise InputError("%s: %s" % (arguments.instances,
                                     listing("instances of another cell than in the netlist", changed)))

    original = read_clones(arguments.clones, netlist)
    tree, gates, into_logic = trace_clock(netlist, loads, arguments.clock_port)
    classes = classify(netlist, original, tree)
    units, placement = trace_units(netlist, loads, classes)

    sums = defaultdict(new_sum)
    tree_parts = defaultdict(new_sum)
    groups = defaultdict(new_sum)
    group_clocks = defaultdict(set)
    domains = defaultdict(new_sum)
    clock_nets = []
    repair_trees = defaultdict(new_sum)
    flop_kinds = {"gated": new_sum(), "free": new_sum(), "not traced": new_sum()}
    not_traced = []
    for name, (cell, power) in rows.items():
        group, item = classes[name]
        if group == "other logic" and item is None:
            item = units[name]
        if group == "flops":
            clock = flop_clock(name, netlist, drivers, arguments.clock_port)
            kind = "free" if clock is None else "gated" if clock in gates else "not traced"
            if kind == "not traced":
                not_traced.append("%s (%s)" % (name, clock))
            add(flop_kinds[kind], power)
            add(groups[item], power)
            group_clocks[item].add(kind)
        elif group == "clock tree":
            level, gate, root = tree[name]
            add(tree_parts[(item, "behind gates" if gate else "before gates")], power)
            add(domains[(root, gate)], power)
            outputs = netlist.outputs(name)
            net = outputs[0] if outputs else "(none)"
            clock_nets.append((power["total"], net, name, cell, level, len(loads.get(net, []))))
        elif group == "clock gates":
            outputs = netlist.outputs(name)
            add(domains[(outputs[0] if outputs else "(none)", name)], power)
        elif group == "repair":
            add(repair_trees[repair_source(name, netlist, drivers, classes)], power)
        add(sums[(group, item)], power)
        add(sums[(group, None)], power)
        add(sums[("total", None)], power)

    clock_nets.sort(reverse=True)
    return {
        "figures": figures, "sums": sums, "tree_parts": tree_parts, "groups": groups,
        "group_clocks": group_clocks, "flop_kinds": flop_kinds, "not_traced": not_traced,
        "placement": placement, "into_logic": into_logic, "domains": domains, "clock_nets": clock_nets,
        "repair_trees": repair_trees, "gates": gates,
    }


# tables

SECTIONS = [
    ("srams", "SRAMs"),
    ("flops", "flops"),
    ("clock tree", "clock tree"),
    ("clock gates", "clock gates"),
    ("repair", "repair buffers"),
    ("scan tree", "scan-enable and test-mode trees"),
    ("tie", "tie cells"),
    ("hold", "hold cells"),
    ("antenna", "antenna cells"),
    ("filler", "filler cells"),
    ("other logic", "other logic"),
    ("spares", "spares"),
]

# The sign-off's own split of the total, against the classes here. It counts a spare clock gate as
# combinational, because the tied enable stops the clock there.
REPORT_GROUPS = [
    ("macro_power_mw", "SRAMs", ("srams",)),
    ("sequential_power_mw", "flops and spare flip-flops", ("flops", ("spares", "flip-flops"))),
    ("clock_power_mw", "clock tree and clock gates", ("clock tree", "clock gates")),
    ("combinational_power_mw", "all other classes and the other spares",
     ("repair", "scan tree", "tie", "hold", "antenna", "filler", "other logic")
     + tuple(("spares", kind) for kind in SPARE_KINDS if kind != "flip-flops")),
]


def mw(value):
    text = "%.3f" % (value * 1e3)
    return "0.000" if text == "-0.000" else text


def merged(parts):
    total = new_sum()
    for part in parts:
        for field in total:
            total[field] += part[field]
    return total


def summary_rows(result):
    """(label, sum, depth) of each row of the class table."""
    sums = result["sums"]
    rows = []
    for key, label in SECTIONS:
        rows.append((label, sums[(key, None)], 0))
        items = sorted((item for group, item in list(sums) if group == key and item is not None), key=str)
        if key == "srams":
            for side in ("input", "output"):
                banks = [item for item in items if item.startswith(side)]
                rows.append(("%s banks" % side, merged(sums[(key, bank)] for bank in banks), 1))
                rows.extend((bank, sums[(key, bank)], 2) for bank in banks)
        elif key == "flops":
            for kind, total in result["flop_kinds"].items():
                if total["cells"] or kind != "not traced":
                    rows.append(("%s flops" % kind, total, 1))
        elif key == "clock tree":
            for level in sorted(items):
                rows.append(("level %d" % level, sums[(key, level)], 1))
                for part in ("before gates", "behind gates"):
                    if (level, part) in result["tree_parts"]:
                        rows.append((part, result["tree_parts"][(level, part)], 2))
        elif key == "other logic":
            order = [unit for unit in UNITS if unit in items] + [item for item in items if item not in UNITS]
            rows.extend((item, sums[(key, item)], 1) for item in order)
        elif key == "spares":
            rows.extend((kind, sums[(key, kind)], 1) for kind in SPARE_KINDS if kind in items)
        elif len(items) > 1:
            rows.extend((item, sums[(key, item)], 1) for item in items)
    rows.append(("total", sums[("total", None)], 0))
    return rows


def group_rows(result):
    rows = []
    for group, total in result["groups"].items():
        kinds = result["group_clocks"][group]
        rows.append((group, next(iter(kinds)) if len(kinds) == 1 else "mixed", total))
    rows.sort(key=lambda row: -row[2]["total"])
    return rows


def comparison_rows(result):
    """(figure, report mW, table mW, classes) against report.json."""
    figures = result["figures"]
    if figures is None:
        return []
    sums = result["sums"]
    rows = [("power_mw", figures["power_mw"], sums[("total", None)]["total"] * 1e3, "total")]
    for figure, label, keys in REPORT_GROUPS:
        if isinstance(figures.get(figure), (int, float)):
            summed = sum(sums.get(key if isinstance(key, tuple) else (key, None), new_sum())["total"] for key in keys)
            rows.append((figure, figures[figure], summed * 1e3, label))
    return rows


def notes(result):
    placement = result["placement"]
    lines = ["Unnamed logic (%d cells) takes the unit of the first registers, macros, gates or ports that "
             "its outputs reach: %d cells reach more than one unit and take the majority, %d of them at a tie "
             "(broken in the order of the table), and %d reach none."
             % (placement["unnamed"], placement["split"], placement["tied"], placement["unplaced"])]
    if result["not_traced"]:
        lines.append("%d flops trace their clock to neither a gate nor the clock port, such as %s."
                     % (len(result["not_traced"]), result["not_traced"][0]))
    if result["into_logic"]:
        lines.append("Clock nets reach %d logic cells, such as %s." % (len(result["into_logic"]),
                                                                       result["into_logic"][0]))
    return lines


def text_table(result):
    total = result["sums"][("total", None)]["total"]
    lines = ["%-44s %7s %10s %10s %10s %7s" % ("class", "cells", "internal", "switching", "total mW", "share")]
    for label, values, depth in summary_rows(result):
        share = values["total"] / total * 100 if total else 0.0
        lines.append("%-44s %7d %10s %10s %10s %6.1f%%" % ("  " * depth + label, values["cells"],
                     mw(values["internal"]), mw(values["switching"]), mw(values["total"]), share))

    comparison = comparison_rows(result)
    if comparison:
        lines += ["", "%-24s %12s %12s %12s  %s" % ("report.json", "report mW", "table mW", "difference",
                                                   "classes of the table")]
        for figure, reported, summed, label in comparison:
            lines.append("%-24s %12.4f %12.4f %12.4f  %s" % (figure, reported, summed, summed - reported, label))
    lines += [""] + notes(result)

    lines += ["", "%-12s %7s %10s %14s %14s" % ("flops", "count", "total mW", "mean uW", "switching uW")]
    for kind, values in result["flop_kinds"].items():
        if values["cells"]:
            lines.append("%-12s %7d %10s %14.2f %14.2f" % (kind, values["cells"], mw(values["total"]),
                         values["total"] / values["cells"] * 1e6, values["switching"] / values["cells"] * 1e6))

    lines += ["", "clock domains by power, the gate and the tree below it (first %d)" % TOP_ROWS,
              "%-64s %-12s %7s %10s" % ("gate", "net", "cells", "total mW")]
    domains = sorted(result["domains"].items(), key=lambda pair: -pair[1]["total"])
    for (net, gate), values in domains[:TOP_ROWS]:
        lines.append("%-64s %-12s %7d %10s" % (gate or "(clock port)", net, values["cells"], mw(values["total"])))

    lines += ["", "clock nets by the power of their buffer (first %d)" % TOP_ROWS,
              "%-24s %-24s %-20s %5s %5s %10s" % ("net", "buffer", "cell", "level", "loads", "total uW")]
    for power, net, name, cell, level, count in result["clock_nets"][:TOP_ROWS]:
        lines.append("%-24s %-24s %-20s %5d %5d %10.1f" % (net, name, cell, level, count, power * 1e6))

    lines += ["", "repair buffer trees by the cell that drives them (first %d of %d)"
              % (TOP_ROWS, len(result["repair_trees"])),
              "%-72s %7s %10s" % ("driver", "buffers", "total mW")]
    trees = sorted(result["repair_trees"].items(), key=lambda pair: -pair[1]["total"])
    for source, values in trees[:TOP_ROWS]:
        lines.append("%-72s %7d %10s" % (source, values["cells"], mw(values["total"])))

    lines += ["", "register groups by power (%d groups)" % len(result["groups"]),
              "%-72s %-6s %6s %10s %10s %12s" % ("group", "clock", "flops", "total mW", "mean uW", "switching uW")]
    for group, kind, values in group_rows(result):
        lines.append("%-72s %-6s %6d %10s %10.2f %12.2f" % (group, kind, values["cells"], mw(values["total"]),
                     values["total"] / values["cells"] * 1e6, values["switching"] / values["cells"] * 1e6))
    return "\n".join(lines) + "\n"


def rst_table(result, group_count):
    total = result["sums"][("total", None)]["total"]
    lines = [".. list-table:: Power by class", "   :header-rows: 1", "   :widths: 44 10 12 12 12 10", "",
             "   * - Class", "     - Cells", "     - Internal (mW)", "     - Switching (mW)", "     - Total (mW)",
             "     - Share"]
    for label, values, depth in summary_rows(result):
        share = values["total"] / total * 100 if total else 0.0
        lines += ["   * - %s%s" % ("\u00a0" * 4 * depth, label), "     - %d" % values["cells"],
                  "     - %s" % mw(values["internal"]), "     - %s" % mw(values["switching"]),
                  "     - %s" % mw(values["total"]), "     - %.1f %%" % share]

    comparison = comparison_rows(result)
    if comparison:
        lines += ["", ".. list-table:: Against the sign-off report", "   :header-rows: 1", "",
                  "   * - Figure", "     - Report (mW)", "     - Table (mW)", "     - Classes"]
        for figure, reported, summed, label in comparison:
            lines += ["   * - ``%s``" % figure, "     - %.3f" % reported, "     - %.3f" % summed,
                      "     - %s" % label]

    lines += ["", ".. list-table:: Largest register groups", "   :header-rows: 1", "",
              "   * - Group", "     - Clock", "     - Flops", "     - Total (mW)", "     - Mean (uW)"]
    for group, kind, values in group_rows(result)[:group_count]:
        lines += ["   * - ``%s``" % group, "     - %s" % kind, "     - %d" % values["cells"],
                  "     - %s" % mw(values["total"]), "     - %.2f" % (values["total"] / values["cells"] * 1e6)]
    lines += [""] + notes(result)
    return "\n".join(lines) + "\n"


def tsv_table(result):
    lines = ["section\tname\tclock\tcells\t" + "\t".join("%s_mw" % component for component in COMPONENTS)]

    def row(section, name, clock, values):
        lines.append("\t".join([section, str(name), clock, str(values["cells"])] +
                               ["%.6f" % (values[component] * 1e3) for component in COMPONENTS]))

    for (group, item), values in sorted(result["sums"].items(), key=lambda pair: (pair[0][0], str(pair[0][1]))):
        row("class", group if item is None else "%s/%s" % (group, item), "", values)
    for kind, values in result["flop_kinds"].items():
        row("flops", kind, kind, values)
    for (level, part), values in sorted(result["tree_parts"].items()):
        row("clock level", "%d %s" % (level, part), "", values)
    for (net, gate), values in sorted(result["domains"].items(), key=lambda pair: -pair[1]["total"]):
        row("clock domain", gate or "(clock port)", net, values)
    for source, values in sorted(result["repair_trees"].items(), key=lambda pair: -pair[1]["total"]):
        row("repair tree", source, "", values)
    for group, kind, values in group_rows(result):
        row("register group", group, kind, values)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--clones", required=True, help="the layout's clone list")
    parser.add_argument("--report", help="the sign-off's report.json")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--rst", help="also write the table as RST list-tables to this file")
    parser.add_argument("--rst-groups", type=int, default=25, help="register groups in the RST copy")
    parser.add_argument("--tsv", help="also write a tab-separated copy to this file")
    arguments = parser.parse_args()

    try:
        result = build(arguments)
        comparison = comparison_rows(result)
        if comparison:
            _, reported, summed, _ = comparison[0]
            if abs(summed - reported) > rounding(reported) + 1e-9 * abs(reported):
                raise InputError("the instances sum to %.6f mW, report.json gives power_mw %s" % (summed, reported))
    except InputError as error:
        print("power_classes: FAIL %s" % error, file=sys.stderr)
        return 1

    print(text_table(result), end="")
    if arguments.rst:
        with open(arguments.rst, "w") as out:
            out.write(rst_table(result, arguments.rst_groups))
    if arguments.tsv:
        with open(arguments.tsv, "w") as out:
            out.write(tsv_table(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
