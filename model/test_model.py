import pathlib
from fractions import Fraction
from math import floor

import numpy
import pytest

import make_vectors
import minv_model
from minv_model import SEED, bit_length, fits, round_even, tone

OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def matrix(values):
    result = numpy.zeros((4, 4), complex)
    for index in range(4):
        result[index, index] = values[index]
    for pair, (row, column) in enumerate(OFF_DIAGONAL):
        result[row, column] = complex(values[4 + 2 * pair], values[5 + 2 * pair])
        result[column, row] = result[row, column].conjugate()
    return result / 32768.0


def value_order(square):
    values = [square[index, index].real for index in range(4)]
    for row, column in OFF_DIAGONAL:
        values += [square[row, column].real, square[row, column].imag]
    return numpy.array(values)


def relative_error(values):
    """largest error of the sixteen results against numpy, over the largest exact result"""
    result = tone(values)
    assert not result["singular"]
    exact = value_order(numpy.linalg.inv(matrix(values)))
    model = numpy.array(result["mantissas"], float) * 2.0 ** result["eo"]
    return numpy.max(numpy.abs(model - exact)) / numpy.max(numpy.abs(exact))


def diagonal(a, dd, e, h):
    return [a, dd, e, h] + [0] * 12


def test_bit_length_and_rounding():
    assert [bit_length(value) for value in (0, -1, 1, -2, 2, 131071, -131072, 131072)] == \
        [0, 0, 1, 1, 2, 17, 17, 18]
    assert round_even(5, -1) == (2, True)
    assert round_even(7, -1) == (4, True)
    assert round_even(-5, -1) == (-2, True)
    assert round_even(-7, -1) == (-4, True)
    assert round_even(13, -2) == (3, False)
    assert round_even(-13, -2) == (-3, False)
    assert round_even(11, -2) == (3, False)
    assert round_even(3, 4) == (48, False)


def test_seed_table():
    for index, value in enumerate(SEED):
        midpoint = 65536 + 512 * index + 256
        assert value == floor(Fraction(2 ** 33, midpoint) + Fraction(1, 2))
    assert (SEED[0], SEED[127]) == (130562, 65664)
    assert [int(line, 16) for line in (CASES / "seed.hex").read_text().split()] == SEED


def test_half_identity():
    result = tone(diagonal(16384, 16384, 16384, 16384), bias=-6)
    store = result["trace"]["store"]
    expected = {
        "E1": -17, "d1": 32768, "ca": 65536, "cd": 65536, "cbr": 0, "T00r": 0,
        "E2": -19, "S11": 65536, "S22": 65536, "S12r": 0, "d1sq": 32768,
        "E3": -22, "d2": 65536, "U00r": 0,
        "EN": -23, "W22": 65536, "W33": 65536, "N00": 65536, "N11": 65536, "N01r": 0, "M02r": 0,
        "EPn": -7, "psign": 0, "pzero": 0,
        "m": 65536, "x0": 130562, "z0": 65791, "x1": 131070, "z1": 65537, "rs": 131071,
    }
    assert {name: store[name] for name in expected} == expected
    assert result["trace"]["reciprocal"]["idx"] == 0
    assert result["trace"]["reciprocal"]["Er"] == -9
    # 2 = 16384 * 2^-13 saturates to 16383
    assert result["mantissas"] == [16383] * 4 + [0] * 12
    assert result["eo"] == -13
    assert result["exponent"] == -19
    assert not result["singular"]
    assert result["words"] == ((0xed << 120) | (0x3fff << 45) | (0x3fff << 30) | (0x3fff << 15) | 0x3fff, 0)


def test_power_of_two_diagonal():
    result = tone(diagonal(16384, 8192, 4096, 2048))
    store = result["trace"]["store"]
    assert (store["E1"], store["d1"], store["ca"], store["cd"]) == (-17, 16384, 65536, 32768)
    assert (store["E2"], store["S11"], store["S22"]) == (-22, 65536, 32768)
    assert (store["E3"], store["d2"]) == (-29, 65536)
    # W33 sets the exponent that the numerators share
    assert (store["EN"], store["W22"], store["W33"], store["N00"], store["N11"]) == (-28, 32768, 65536, 8192, 16384)
    assert store["EPn"] == -15
    assert result["mantissas"] == [2048, 4096, 8192, 16383] + [0] * 12
    assert result["eo"] == -10


def test_minus_one_diagonal():
    result = tone(diagonal(-32768, -32768, -32768, -32768), bias=3)
    store = result["trace"]["store"]
    assert (store["E1"], store["d1"], store["ca"]) == (-16, 65536, -65536)
    assert (store["E2"], store["S11"], store["d1sq"]) == (-16, -65536, 65536)
    assert (store["EN"], store["W22"], store["N00"], store["EPn"], store["rs"]) == (-17, -131072, -131072, 1, 131071)
    assert result["mantissas"] == [-16384] * 4 + [0] * 12
    assert (result["eo"], result["exponent"]) == (-14, -11)
    assert result["words"][0] >> 120 == 0xf5
    assert (result["words"][0] >> 105) & 0x7fff == 0
    assert result["words"][0] & 0x7fff == 0x4000


@pytest.mark.parametrize("values, eo", [
    (diagonal(1, 1, 1, 1), 1),
    (diagonal(3, 5, 7, 11), 0),
    (diagonal(-32768, -32768, -32768, -32768), -14),
])
def test_exponent_range(values, eo):
    assert tone(values)["eo"] == eo
    for bias in (127 - eo, -128 - eo):
        if fits(bias, 8):
            result = tone(values, bias=bias)
            assert (result["exponent"], result["singular"]) == (eo + bias, False)
            assert result["mantissas"] == tone(values)["mantissas"]
    for bias in (128 - eo, -129 - eo):
        if fits(bias, 8):
            result = tone(values, bias=bias)
            assert (result["exponent"], result["singular"], result["mantissas"]) == (0, True, [0] * 16)
            assert result["words"] == (0, 1 << 120)
            assert result["trace"]["store"]["pzero"] == 0


@pytest.mark.parametrize("bias", [127, -128])
def test_singular_at_extreme_bias(bias):
    result = tone([0] * 16, bias=bias)
    assert (result["exponent"], result["singular"], result["words"]) == (0, True, (0, 1 << 120))


def test_negative_determinant():
    result = tone(diagonal(-16384, 16384, 16384, 16384))
    assert result["trace"]["store"]["psign"] == 1
    assert result["trace"]["store"]["rs"] < 0
    # -2 fits in 15 bits under Eo = -13, +2 saturates
    assert result["mantissas"][:4] == [-16384, 16383, 16383, 16383]


@pytest.mark.parametrize("values, invertible", [
    ([0] * 16, False),
    (diagonal(16384, 16384, 0, 16384), False),
    # d1 = 0 although A is invertible: the block method flags it
    ([16384, 16384, 16384, 16384, 16384, 0, 8192, 0, 0, 0, 0, 0, 8192, 0, 0, 0], True),
])
def test_singular(values, invertible):
    assert (abs(numpy.linalg.det(matrix(values))) > 1e-3) == invertible
    result = tone(values, bias=-20)
    assert result["singular"]
    assert result["trace"]["store"]["pzero"] == 1
    assert result["mantissas"] == [0] * 16
    assert result["exponent"] == 0
    assert result["words"] == (0, 1 << 120)


def test_normalizer_overflow():
    # the rounded magnitude is 2^17, so the seed is that of the first interval
    values = [24617, 22672, 24104, 23486, -5164, -5128, -2031, 7278,
              -5907, -4091, -4846, 815, -1657, 2980, -7281, -4046]
    assert values in make_vectors.EDGE_TONES
    trace = tone(values)["trace"]
    reciprocal = trace["reciprocal"]
    store = trace["store"]
    assert reciprocal["n"] == reciprocal["u"].bit_length() + 1
    assert (reciprocal["idx"], store["m"], store["x0"]) == (0, 65536, SEED[0])
    print("normalizer overflow: relative error %.3g" % relative_error(values))


def test_exponent_limit():
    state = minv_model._Tone([0] * 16)
    state.check_exponent("E", 511)
    with pytest.raises(AssertionError):
        state.check_exponent("E", 512)


def test_random_accuracy():
    full_scale = []
    normalized = []
    for values in make_vectors.random_tones(1500, 1):
        square = matrix(values)
        if numpy.linalg.eigvalsh(square).min() <= 0:
            continue
        condition = numpy.linalg.cond(square)
        if condition > 1000 or tone(values)["singular"]:
            continue
        error = relative_error(values)
        # inputs are renormalized first, so the scale of the tone does not matter
        normalized.append(error / (condition * 2.0 ** -17))
        if condition <= 100:
            full_scale.append(error)
    print("condition up to 100, any scale: %d tones, worst %.3g, median %.3g"
          % (len(full_scale), max(full_scale), numpy.median(full_scale)))
    print("error / (condition 2^-17), condition up to 1000: %d tones, worst %.3g, median %.3g"
          % (len(normalized), max(normalized), numpy.median(normalized)))
    assert len(full_scale) > 50 and len(normalized) > 500
    assert max(full_scale) < 2e-3
    assert numpy.median(full_scale) < 2e-4
    assert max(normalized) < 8


def test_edge_coverage():
    seen = set()
    for values in make_vectors.EDGE_TONES:
        result = tone(values)
        trace = result["trace"]
        reciprocal = trace["reciprocal"]
        if result["singular"]:
            seen.add("singular")
        if trace["store"]["psign"]:
            seen.add("negative P")
        if reciprocal["u"] and reciprocal["n"] > reciprocal["u"].bit_length():
            seen.add("normalizer overflow")
        for name in trace["ties"]:
            seen.add("tie " + group_of(name))
        for name in trace["saturated"]:
            seen.add("saturated " + ("KO" if name.startswith("o") else "18-bit"))
    wanted = {"singular", "negative P", "normalizer overflow", "saturated KO", "saturated 18-bit"}
    wanted |= {"tie " + group for group in ("K1", "K2", "K3", "KN", "KO", "m")}
    assert wanted <= seen, wanted - seen


def group_of(name):
    for group, members, _ in minv_model.GROUPS:
        if name in members:
            return group
    return name


def decode(line):
    number = int(line, 16)
    field = lambda low, bits: minv_model.signed(number >> low, bits)
    values = [field(256 + 16 * index, 16) for index in range(16)]
    mantissas = [field(16 + 15 * index, 15) for index in range(16)]
    return values, mantissas, field(6, 10), (number >> 1) & 0x1f, number & 1


@pytest.mark.parametrize("name, count", [("tones_random.hex", 600), ("tones_edge.hex", 143)])
def test_vector_file(name, count):
    lines = (CASES / name).read_text().split("\n")
    assert lines[-1] == ""
    assert len(lines) - 1 == count
    for line in lines[:-1]:
        assert len(line) == 128
        values, mantissas, output_exponent, zero, singular = decode(line)
        result = tone(values)
        assert zero == 0
        # bit 0 is the zero product, which the bench combines with its own bias
        assert singular == result["singular"] == result["trace"]["store"]["pzero"]
        if singular:
            assert (mantissas, output_exponent) == ([0] * 16, 0)
        else:
            assert (mantissas, output_exponent) == (result["mantissas"], result["eo"])


def test_vectors_regenerate(tmp_path):
    make_vectors.write_all(tmp_path)
    for name in ("tones_random.hex", "tones_edge.hex", "seed.hex"):
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name
    assert sum(path.stat().st_size for path in CASES.iterdir()) < 200_000


def test_beats():
    values = list(range(-8, 8))
    beats = minv_model.tone_beats(values)
    assert beats[0] & 0xffff == 0xfff8
    assert beats[1] >> 112 == 7
    assert minv_model.beat_values(beats[0]) + minv_model.beat_values(beats[1]) == values
