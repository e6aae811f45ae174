import os
import re
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import minv_gate_check as gate_check  # noqa: E402
from minv_sched_check import parse_package  # noqa: E402

ROOT = os.path.join(HERE, "..")
PACKAGE = os.path.join(ROOT, "rtl", "minv_schedule_pkg.sv")
BAD_PACKAGE = os.path.join(ROOT, "tests", "cases", "gates_bad", "minv_schedule_pkg.sv")
BAD_NOTE = ("// rtl/minv_schedule_pkg.sv with LANE_FIRST cleared at lane 0 phase 3, the first term of d1; "
            "sched/test_gate_check.py derives it from the package\n")
BAD_MESSAGE = ("FAIL tone after a long idle, tone 1, cycle 4: lane 0 adds a term without LANE_FIRST to an "
               "accumulator that holds")


def edit_field(text, table, index, value):
    """The package text with field index of a packed table replaced by value, in the field's own width."""
    match = re.search(r"localparam logic \[(\d+)\*(\d+)-1:0\] %s = \{([^}]*)\}" % table, text)
    count, width = int(match.group(1)), int(match.group(2))
    fields = list(re.finditer(r"\d+'[bdh]\w+", match.group(3)))
    field = fields[count - 1 - index]
    start = match.start(3) + field.start()
    end = match.start(3) + field.end()
    return text[:start] + "%d'd%d" % (width, value) + text[end:]


def bad_package_text():
    text = open(PACKAGE).read()
    _, tables = parse_package(PACKAGE)
    assert tables["LANE_FIRST"][3] == 1
    text = edit_field(text, "LANE_FIRST", 3, 0).replace("1'd0", "1'b0")
    return BAD_NOTE + text.split("\n", 1)[1]


def run(path):
    return subprocess.run([sys.executable, os.path.join(HERE, "minv_gate_check.py"), path],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)


@pytest.fixture
def package(tmp_path):
    def write(text):
        path = tmp_path / "minv_schedule_pkg.sv"
        path.write_text(text)
        return str(path)
    return write


def lane_gate(first, last):
    class Gates(gate_check.Gates):
        def __init__(self, schedule):
            super().__init__(schedule)
            self.lanes.first, self.lanes.last = first, last
    return Gates


def test_committed_package_passes():
    result = run(PACKAGE)
    assert result.returncode == 0, result.stdout
    assert "lanes: first load at the end of cycle 2, last load at the end of cycle 60, last read in cycle 61" \
        in result.stdout
    assert "lanes' gate: open from cycle -1, 3 cycles before the first load, through cycle 87" in result.stdout
    assert result.stdout.rstrip().endswith("PASS every gated load inside its gate's opening, every read of a "
                                           "tone's own value")


def test_bad_case_fails():
    result = run(BAD_PACKAGE)
    assert result.returncode == 1, result.stdout
    lines = result.stdout.splitlines()
    assert any(line.startswith(BAD_MESSAGE) for line in lines), result.stdout
    assert "FAIL lane 0 phase 3 (cycle 3) adds a term without LANE_FIRST, and no first term of the same tone " \
        "leads to it" in lines
    # the first tone reads stale contents, and each tone of a train reads the tone's before it
    assert any(line.startswith("FAIL first tone from stale registers, tone 0, cycle 4: lane 0") for line in lines)
    for tone in range(1, 7):
        assert any(line.startswith("FAIL 7 tones back to back, tone %d, cycle 4: lane 0" % tone) for line in lines)


def test_bad_case_is_the_package_with_one_bit_cleared():
    assert open(BAD_PACKAGE).read() == bad_package_text()


def test_unreadable_package_fails(package):
    text = open(PACKAGE).read()
    result = run(package(re.sub(r"localparam int NORM_LANE = \d+;", "", text)))
    assert result.returncode == 2
    assert result.stdout.startswith("FAIL cannot read the package")


def test_lane_term_at_cycle_87_fails(package):
    # a term in the last cycle of the fourth stage puts its sum into the accumulator after the gate closes
    _, tables = parse_package(PACKAGE)
    index = 1 * 22 + 21
    assert tables["LANE_VALID"][index]
    lines, failures = gate_check.check(package(edit_field(open(PACKAGE).read(), "LANE_POS", index, 3)))
    assert any(failure.startswith("lane 1 loads in cycle 88, outside its gate's opening") for failure in failures), \
        failures


def test_capture_past_the_last_stage_fails(package):
    _, tables = parse_package(PACKAGE)
    lines, failures = gate_check.check(package(edit_field(open(PACKAGE).read(), "CAP_CYCLE", 4 * 16, 88)))
    assert any(failure.startswith("packer captures loads in cycle 88, outside its gate's opening for the tone "
                                  "(phase 0 & stage_valid[4]: none)") for failure in failures), failures


@pytest.mark.parametrize("first, last", [(3, 87), (-1, 43), (-1, 59)])
def test_lane_gate_outside_the_window_fails(first, last):
    # opened in cycle 3, closed after the second stage, closed a cycle before the last load
    lines, failures = gate_check.check(PACKAGE, lane_gate(first, last))
    assert any("outside its gate's opening" in failure for failure in failures)
    assert any("reads of values that the tone's own schedule did not write" in failure for failure in failures)


@pytest.mark.parametrize("first, last", [(0, 87), (-1, 65), (-1, 60)])
def test_lane_gate_inside_the_margin_passes(first, last):
    lines, failures = gate_check.check(PACKAGE, lane_gate(first, last))
    assert failures == []


def test_chain_qualified_by_its_first_stage_fails():
    # the last tone before idle keeps its value at position 1 when the chain does not step for stage 1
    class Gates(gate_check.Gates):
        def chain(self, name):
            _, first, last = self.schedule.chain[name]
            return gate_check.StepGate(self.schedule, [first])

    lines, failures = gate_check.check(PACKAGE, Gates)
    assert "chain d1 loads in cycle 43, outside its gate's opening for the tone (phase 21 & any stage_valid[0]: 21)" \
        in failures
    assert "tone right after another, tone 1, cycle 44: lane 1 operand a finds d1 of tone 0, not d1 of tone 1" \
        in failures
    assert not any(failure.startswith("7 tones back to back, tone %d," % tone) for tone in range(6)
                   for failure in failures)


def test_phase_gate_qualified_by_the_wrong_stage_fails():
    schedule = gate_check.Schedule(*parse_package(PACKAGE))
    stage1 = [group.stage1 for group in schedule.groups if group.name == "K2"][0]

    class Gates(gate_check.Gates):
        def phase(self, cycle, delay=0):
            gate = gate_check.PhaseGate(self.schedule, cycle, delay)
            if cycle == stage1:
                gate.stage -= 1
            return gate

    lines, failures = gate_check.check(PACKAGE, Gates)
    assert any(failure.startswith("K2 stage 1 loads in cycle %d, outside" % stage1) for failure in failures)
    assert any("the unit that rounds S22 finds a value loaded for no tone" in failure for failure in failures)


def test_group_qualified_by_one_stage_fails():
    # the KN captures straddle a phase-21 edge, so each capture needs the stage of its own cycle (the other
    # gates of those cycles take the same wrong stage here)
    schedule = gate_check.Schedule(*parse_package(PACKAGE))
    group = [group for group in schedule.groups if group.name == "KN"][0]
    cycles = [cycle for cycle, _, _ in group.captures]
    assert min(cycles) // 22 != max(cycles) // 22

    class Gates(gate_check.Gates):
        def phase(self, cycle, delay=0):
            gate = gate_check.PhaseGate(self.schedule, cycle, delay)
            if cycle in cycles:
                gate.stage = min(cycles) // 22
            return gate

    lines, failures = gate_check.check(PACKAGE, Gates)
    late = [cycle for cycle in cycles if cycle // 22 != min(cycles) // 22]
    for cycle in late:
        assert any(failure.startswith("KN captures loads in cycle %d, outside" % cycle) for failure in failures)
    assert "tone right after another, tone 1, cycle %d: KN stage 1 finds N00 of tone 0, not N00 of tone 1" \
        % group.stage1 in failures
