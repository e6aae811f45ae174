import pathlib
import random
from collections import Counter

import pytest

import minv_model
from minv_model import (ACCUMULATOR_BITS, LANE_BITS, MANTISSA_BITS, OUTPUT_BITS, group_round, lane_normalize,
                        renormalize_one_step, saturate, signed, tone)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
RANDOM_SEED = 4099
RANDOM_GROUPS = 6000

HARD_CASES = {"residual tie", "round bit decides", "sticky decides", "saturating round-up",
              "left shift", "residual zero", "zero group", "mixed group"}

# (lane bits, output bits) for the groups and the packer, with the plan's lane and one that keeps one more bit
SMALL_WIDTHS = [(4, 4), (4, 3), (4, 2)]
FULL_WIDTHS = [(LANE_BITS, MANTISSA_BITS), (LANE_BITS, OUTPUT_BITS),
               (LANE_BITS + 1, MANTISSA_BITS), (LANE_BITS + 1, OUTPUT_BITS)]


def tally(raws, result, bits, lane_bits, counts):
    group_exponent, rounded = result
    lanes = [lane_normalize(total, lane_bits) for total, _ in raws]
    shifted = [lane[3] > lane_bits - 1 for lane in lanes]
    if all(total == 0 for total, _ in raws):
        counts["zero group"] += 1
    for (_, exponent), (value, _), lane, long in zip(raws, rounded, lanes, shifted):
        mantissa, round_bit, sticky, length = lane
        residual = group_exponent - exponent - max(length - (lane_bits - 1), 0)
        if value == 1 << (bits - 1):
            counts["saturating round-up"] += 1
        if residual < 0:
            counts["left shift"] += 1
            continue
        if not long:
            if residual > 0 and any(shifted):
                counts["mixed group"] += 1
            continue
        if residual == 0:
            counts["residual zero"] += 1
            half, low, quotient = round_bit, 0, mantissa
        else:
            half = (mantissa >> (residual - 1)) & 1
            low = mantissa & ((1 << (residual - 1)) - 1)
            quotient = mantissa >> residual
        if not half or low or quotient & 1:
            continue
        # an even quotient with the mantissa's own bits exactly half way, so the lane's bits decide
        if residual and round_bit and not sticky:
            counts["round bit decides"] += 1
        elif sticky and not (residual and round_bit):
            counts["sticky decides"] += 1
        elif residual and not round_bit and not sticky:
            counts["residual tie"] += 1


def hard_cases(lane_bits, bits):
    # a long member's residual is at least lane_bits - bits, so it is zero only where the widths are equal
    return HARD_CASES if lane_bits == bits else HARD_CASES - {"residual zero"}


def differences(groups, bits, lane_bits, counts=None):
    for raws in groups:
        expected = renormalize_one_step(raws, bits)
        result = minv_model.renormalize_two_step(raws, bits, lane_bits)
        if counts is not None:
            tally(raws, result, bits, lane_bits, counts)
        if result != expected:
            yield raws, expected, result


def small_groups(lane_bits, bits):
    """every pair of sums at raw exponents up to bits + 1 apart, and every triple of shorter sums"""
    pair_bits = lane_bits + 3
    triple_bits = lane_bits + 1
    pair_sums = range(-(1 << (pair_bits - 1)), 1 << (pair_bits - 1))
    offsets = range(-(bits + 1), bits + 2)
    for first in pair_sums:
        for second in pair_sums:
            for offset in offsets:
                yield [(first, 0), (second, offset)]

    triple_sums = range(-(1 << (triple_bits - 1)), 1 << (triple_bits - 1))
    for first in triple_sums:
        for second in triple_sums:
            for third in triple_sums:
                for offset in (-2, 0, 1):
                    yield [(first, 0), (second, offset), (third, offset - 1)]


def drawn_sum(generator, length=None):
    """a sum of the given bit length, or of a length drawn uniformly, with a random sign"""
    if length is None:
        length = generator.randint(0, ACCUMULATOR_BITS - 1)
    magnitude = generator.randrange(1 << length >> 1, 1 << length) if length else 0
    return magnitude if generator.random() < 0.5 else ~magnitude


def drawn_group(generator):
    size = generator.randint(1, 16)
    exponents = [0, 0, 0, -15, 15, generator.randint(-40, 40)]
    return [(drawn_sum(generator), generator.choice(exponents)) for _ in range(size)]


def forced_ties(generator, raws, bits):
    """the group with its members' low bits set half way, or half way with one lane bit"""
    group_exponent, _ = renormalize_one_step(raws, bits)
    forced = []
    for total, exponent in raws:
        shift = group_exponent - exponent
        length = minv_model.bit_length(total)
        if 0 < shift < length:
            lane_shift = max(length - (LANE_BITS - 1), 1)
            half = 1 << (shift - 1)
            low = generator.choice([half, half | 1, half | (1 << (lane_shift - 1)), half - 1, 0])
            total = (total >> shift << shift) | (low & ((1 << shift) - 1))
        forced.append((total, exponent))
    return forced


def full_groups(bits):
    generator = random.Random(RANDOM_SEED)
    yield [(1 << 25, 0), (1000, 0)]
    yield [(65535, 0), (3, 0)]

    for _ in range(RANDOM_GROUPS):
        raws = drawn_group(generator)
        yield raws
        yield forced_ties(generator, raws, bits)

    # all-ones mantissas and negative powers of two, alone and under a longer member
    for length in range(ACCUMULATOR_BITS):
        for total in ((1 << length) - 1, -(1 << length), -(1 << length) + 1, 1 << length >> 1):
            for offset in range(-3, 4):
                yield [(total, offset)]
                yield [(total, 0), (drawn_sum(generator), offset)]

    for size in (1, 2, 16):
        yield [(0, generator.randint(-40, 40)) for _ in range(size)]
        yield [(generator.choice([0, -1]), generator.randint(-40, 40)) for _ in range(size)]

    # short members beside a long one
    for _ in range(RANDOM_GROUPS // 4):
        long = (drawn_sum(generator, generator.randint(LANE_BITS, ACCUMULATOR_BITS - 1)), 0)
        short = [(drawn_sum(generator, generator.randint(0, LANE_BITS - 1)), generator.choice([0, 0, -15, 15]))
                 for _ in range(generator.randint(1, 8))]
        yield [long] + short


def test_short_members_in_long_groups():
    two_step = minv_model.renormalize_two_step
    assert two_step([(1 << 25, 0), (1000, 0)], MANTISSA_BITS) == (9, [(1 << 16, False), (2, False)])
    exponent, rounded = two_step([(65535, 0), (3, 0)], OUTPUT_BITS)
    assert exponent == 2
    assert [saturate(value, OUTPUT_BITS) for value, _ in rounded] == [16383, 1]


@pytest.mark.parametrize("lane_bits, bits", SMALL_WIDTHS)
def test_small_widths(lane_bits, bits):
    counts = Counter()
    failures = list(differences(small_groups(lane_bits, bits), bits, lane_bits, counts))
    print("lane %d, output %d: %s" % (lane_bits, bits, dict(sorted(counts.items()))))
    assert not failures, failures[:3]
    assert hard_cases(lane_bits, bits) <= set(counts), hard_cases(lane_bits, bits) - set(counts)


@pytest.mark.parametrize("lane_bits, bits", FULL_WIDTHS)
def test_full_width(lane_bits, bits):
    counts = Counter()
    failures = list(differences(full_groups(bits), bits, lane_bits, counts))
    print("lane %d, output %d: %s" % (lane_bits, bits, dict(sorted(counts.items()))))
    assert not failures, failures[:3]
    assert hard_cases(lane_bits, bits) <= set(counts), hard_cases(lane_bits, bits) - set(counts)


def vector_tones():
    for path in sorted(CASES.glob("tones_*.hex")):
        for line in path.read_text().split():
            number = int(line, 16)
            yield [signed(number >> (256 + 16 * index), 16) for index in range(16)]


def tone_differences(tones):
    for values in tones:
        if tone(values, two_step=True) != tone(values):
            yield values


def test_vector_tones():
    tones = list(vector_tones())
    assert len(tones) == 791
    failures = list(tone_differences(tones))
    assert not failures, failures[:3]


def drop_sticky(total, lane_bits=LANE_BITS):
    mantissa, round_bit, _, length = lane_normalize(total, lane_bits)
    return mantissa, round_bit, 0, length


def length_difference(raws, bits, lane_bits=LANE_BITS):
    lanes = [(lane_normalize(total, lane_bits), exponent) for total, exponent in raws]
    top = max(exponent + lane[3] for lane, exponent in lanes)
    rounded = []
    for lane, exponent in lanes:
        # group_round takes off the lane's own shift, so it is added back to leave the difference of lengths
        lane_shift = max(lane[3] - (lane_bits - 1), 0)
        rounded.append(group_round(lane, top - (exponent + lane[3]) + lane_shift, lane_bits))
    return top - (bits - 1), rounded


@pytest.mark.parametrize("name, replacement", [("lane_normalize", drop_sticky),
                                               ("renormalize_two_step", length_difference)])
def test_mutants_found(monkeypatch, name, replacement):
    monkeypatch.setattr(minv_model, name, replacement)
    for lane_bits, bits in SMALL_WIDTHS:
        assert next(differences(small_groups(lane_bits, bits), bits, lane_bits), None), (lane_bits, bits)
    for lane_bits, bits in FULL_WIDTHS:
        assert next(differences(full_groups(bits), bits, lane_bits), None), (lane_bits, bits)
    assert next(tone_differences(vector_tones()), None)
