import math
import os
import re
import shutil
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import minv_graph as graph  # noqa: E402
import minv_sched_check as checker  # noqa: E402

PACKAGE = os.path.join(HERE, "..", "rtl", "minv_schedule_pkg.sv")


def edit_table(path, name, index, change):
    """Replace field index of a packed table in the package at path by change(old value)."""
    text = open(path).read()
    match = re.search(r"(localparam logic \[(\d+)\*(\d+)-1:0\] %s = \{)([^}]*)(\})" % name, text)
    count = int(match.group(2))
    items = [item.strip() for item in match.group(4).split(",")]
    position = count - 1 - index
    size, base, digits = re.fullmatch(r"(\d+)'([bdh])(\w+)", items[position]).groups()
    value = change(int(digits, {"b": 2, "d": 10, "h": 16}[base]))
    items[position] = "%s'd%d" % (size, value)
    body = "\n    " + ",\n    ".join(items) + "\n  "
    text = text[:match.start(4)] + body + text[match.end(4):]
    open(path, "w").write(text)


def edit_scalar(path, name, value):
    text = open(path).read()
    text, count = re.subn(r"(localparam int %s = )-?\d+;" % name, r"\g<1>%d;" % value, text)
    assert count == 1
    open(path, "w").write(text)


def group_index(name):
    return [group for group, _, _ in graph.GROUPS].index(name)


@pytest.fixture
def package(tmp_path):
    copy = tmp_path / "minv_schedule_pkg.sv"
    shutil.copy(PACKAGE, copy)
    return str(copy)


@pytest.fixture
def tables():
    return checker.parse_package(PACKAGE)


def test_committed_package_is_clean():
    assert checker.check_package(PACKAGE) == []


def test_many_tones_in_flight(tables):
    scalars, _ = tables
    tones = math.ceil(scalars["LATENCY"] / scalars["INTERVAL"]) + 6
    assert checker.check_package(PACKAGE, tones=tones) == []


def test_shortened_chain_fails(package, tables):
    # the first value that lives past a phase-0 edge loses its last position
    _, table = tables
    value = next(index for index in range(len(graph.VALUES))
                 if table["VAL_LAST"][index] > table["VAL_FIRST"][index])
    name = graph.VALUES[value]
    edit_table(package, "VAL_LAST", value, lambda last: last - 1)
    errors = checker.check_package(package)
    assert any("reads %s at position" % name in error for error in errors), errors


def test_round_before_stage1_fails(package, tables):
    # a unit that rounds a member in its group's stage 1 cycle sees the previous tone's exponent
    _, table = tables
    slot = group_index("K2") * 16
    stage1 = table["GRP_C1"][group_index("K2")]
    edit_table(package, "RND_CYCLE", slot, lambda cycle: stage1)
    errors = checker.check_package(package)
    assert any("is rounded in %d" % stage1 in error for error in errors), errors
    assert any("without that tone's stage 1" in error for error in errors), errors


def test_unit_taken_twice_fails(package, tables):
    # two members of K1 on its one unit in one phase
    _, table = tables
    slot = group_index("K1") * 16
    edit_table(package, "RND_CYCLE", slot + 1, lambda cycle: table["RND_CYCLE"][slot])
    errors = checker.check_package(package)
    assert any("takes two members in phase" in error for error in errors), errors


def test_every_shortened_chain_fails(package, tables):
    _, table = tables
    for value, name in enumerate(graph.VALUES):
        if table["VAL_LAST"][value] == table["VAL_FIRST"][value]:
            continue
        copy = package + "." + name
        shutil.copy(package, copy)
        edit_table(copy, "VAL_LAST", value, lambda last: last - 1)
        assert checker.check_package(copy), name


def test_late_capture_fails(package, tables):
    _, table = tables
    group = group_index("K3")
    member = graph.GROUPS[group][1].index("d2")
    edit_table(package, "CAP_CYCLE", group * 16 + member, lambda cycle: cycle + 1)
    errors = checker.check_package(package)
    assert any("member d2" in error for error in errors), errors


def test_copy_outside_bank_window_fails(package, tables):
    scalars, _ = tables
    member = graph.GROUPS[0][1].index("cbi")
    edit_table(package, "CAP_CYCLE", member, lambda cycle: scalars["INTERVAL"] + 3)
    errors = checker.check_package(package)
    assert any("outside the read register window" in error for error in errors), errors


def test_wide_capture_window_fails(package, tables):
    scalars, table = tables
    members = graph.GROUPS[1][1]
    first = min(table["CAP_CYCLE"][16 + index] for index in range(len(members)))
    edit_table(package, "CAP_CYCLE", 16, lambda cycle: first - 1)
    edit_table(package, "CAP_CYCLE", 17, lambda cycle: first + scalars["INTERVAL"] - 2)
    errors = checker.check_package(package)
    assert any("a window over" in error for error in errors), errors


def test_wrong_read_position_fails(package, tables):
    _, table = tables
    slot = next(index for index, source in enumerate(table["LANE_SRC_B"])
                if table["LANE_VALID"][index] and source >= 16 and table["LANE_POS"][index] > 0)
    edit_table(package, "LANE_POS", slot, lambda position: position - 1)
    assert checker.check_package(package)


def test_two_terms_on_one_lane_phase_fails(package, tables):
    # a second term written over a taken slot loses the first one
    _, table = tables
    slots = [index for index, valid in enumerate(table["LANE_VALID"]) if valid]
    for column in ("LANE_SRC_A", "LANE_SRC_B", "LANE_POS", "LANE_FIRST", "LANE_SUB"):
        value = table[column][slots[1]]
        edit_table(package, column, slots[0], lambda old: value)
    errors = checker.check_package(package)
    assert any("missing from the lane program" in error for error in errors), errors


def test_x1_after_the_lane_fails(package, tables):
    # the lane clamps x1 in its stage 2, a cycle before the product is in its output registers
    _, table = tables
    value = graph.VALUES.index("x1")
    edit_table(package, "VAL_WCYCLE", value, lambda cycle: cycle + 1)
    errors = checker.check_package(package)
    assert any("x1 is written in" in error and "the lane writes it" in error for error in errors), errors


def test_latency_over_bound_fails(package, tables):
    edit_scalar(package, "LATENCY", 81)
    errors = checker.check_package(package)
    assert any("over 80" in error for error in errors), errors


def test_early_packer_fails(package, tables):
    _, table = tables
    packer = group_index("KO")
    edit_table(package, "GRP_C1", packer, lambda cycle: cycle - 1)
    edit_scalar(package, "LATENCY", table["GRP_C1"][packer] + 3)
    assert checker.check_package(package)


def test_seed_table(package):
    edit_table(package, "SEED", 5, lambda seed: seed + 1)
    errors = checker.check_package(package)
    assert errors == ["SEED[5] is %d" % (checker.parse_package(PACKAGE)[1]["SEED"][5] + 1)]


def test_seed_formula_ends():
    _, table = checker.parse_package(PACKAGE)
    assert table["SEED"][0] == round(2 ** 33 / 65792)
    assert table["SEED"][127] == round(2 ** 33 / (65536 + 512 * 127 + 256))


def test_generator_reproduces_package(tmp_path):
    # a full solve, about two minutes on eight threads
    first_line = open(PACKAGE).readline()
    command = first_line.split("do not edit: ", 1)[1].split()
    out = command.index("--out") + 1
    report = command.index("--report") + 1
    command[out] = str(tmp_path / "package.sv")
    command[report] = str(tmp_path / "schedule.txt")
    subprocess.run([sys.executable] + command[1:], cwd=os.path.join(HERE, ".."), check=True,
                   stdout=subprocess.DEVNULL)
    written = open(command[out]).read().split("\n", 1)[1]
    assert written == open(PACKAGE).read().split("\n", 1)[1]
    report_text = open(command[report]).read().split("\n", 1)[1]
    assert report_text == open(os.path.join(HERE, "schedule.txt")).read().split("\n", 1)[1]
