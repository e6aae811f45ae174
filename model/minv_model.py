"""Bit-exact model of one MINV tone, evaluated over the dataflow graph in minv_graph."""

from minv_graph import COPIES, EXPONENTS, GROUPS, INPUTS, OPS, VALUES, destination

E0 = -15
MANTISSA_BITS = 18
LANE_BITS = 18
OUTPUT_BITS = 15
OPERAND_BITS = 18
ACCUMULATOR_BITS = 40
EXPONENT_MIN = -512
EXPONENT_MAX = 511
X_MAX = (1 << 17) - 1
SEED_ENTRIES = 128


def bit_length(value):
    """least n >= 0 with -2^n <= value < 2^n"""
    if value < 0:
        return (~value).bit_length()
    return value.bit_length()


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def round_even(value, shift):
    """value * 2^shift rounded to nearest, ties to even, and whether it was a tie"""
    if shift >= 0:
        return value << shift, False
    drop = -shift
    quotient = value >> drop
    remainder = value - (quotient << drop)
    half = 1 << (drop - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient, remainder == half


def lane_normalize(total, lane_bits=LANE_BITS):
    """a sum cut to its top lane_bits significant bits: mantissa, round bit, sticky bit, bit length"""
    length = bit_length(total)
    shift = max(length - (lane_bits - 1), 0)
    if shift == 0:
        return total, 0, 0, length
    below = total & ((1 << (shift - 1)) - 1)
    return total >> shift, (total >> (shift - 1)) & 1, int(below != 0), length


def group_round(lane, group_shift, lane_bits=LANE_BITS):
    """a lane's sum times 2^-group_shift, rounded to nearest, ties to even, and whether it was a tie"""
    mantissa, round_bit, sticky, length = lane
    residual = group_shift - max(length - (lane_bits - 1), 0)
    if residual < 0:
        # a left shift is exact only where the lane did not shift
        assert round_bit == 0 and sticky == 0, (lane, group_shift)
        return mantissa << -residual, False
    if residual == 0:
        quotient, half, below = mantissa, round_bit, sticky
    else:
        quotient = mantissa >> residual
        half = (mantissa >> (residual - 1)) & 1
        below = mantissa & ((1 << (residual - 1)) - 1) or round_bit or sticky
    if half and (below or quotient & 1):
        quotient += 1
    return quotient, bool(half and not below)


def renormalize_one_step(raws, bits):
    """group exponent, and the rounded value and tie flag of each (total, exponent) member"""
    group_exponent = max(exponent + bit_length(total) for total, exponent in raws) - (bits - 1)
    return group_exponent, [round_even(total, exponent - group_exponent) for total, exponent in raws]


def renormalize_two_step(raws, bits, lane_bits=LANE_BITS):
    """as renormalize_one_step, from each member's lane normalization"""
    assert bits <= lane_bits, (bits, lane_bits)
    lanes = [(lane_normalize(total, lane_bits), exponent) for total, exponent in raws]
    group_exponent = max(exponent + lane[3] for lane, exponent in lanes) - (bits - 1)
    return group_exponent, [group_round(lane, group_exponent - exponent, lane_bits) for lane, exponent in lanes]


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def seed(index):
    """floor(2^33 / D + 1/2) for the midpoint D of interval index"""
    midpoint = 65536 + 512 * index + 256
    return ((1 << 34) + midpoint) // (2 * midpoint)


SEED = [seed(index) for index in range(SEED_ENTRIES)]


def twos(value, bits):
    assert fits(value, bits), (value, bits)
    return value & ((1 << bits) - 1)


def signed(field, bits):
    field &= (1 << bits) - 1
    return field - (1 << bits) if field >> (bits - 1) else field


def output_words(mantissas, exponent_field, singular):
    word0 = twos(exponent_field, 8) << 120
    word1 = int(singular) << 120
    for index in range(8):
        word0 |= twos(mantissas[index], OUTPUT_BITS) << (OUTPUT_BITS * index)
        word1 |= twos(mantissas[index + 8], OUTPUT_BITS) << (OUTPUT_BITS * index)
    return word0, word1


def tone_beats(values):
    """the two 128-bit stream beats of a tone"""
    beats = [0, 0]
    for index, value in enumerate(values):
        beats[index // 8] |= twos(value, 16) << (16 * (index % 8))
    return beats


def beat_values(beat):
    return [signed(beat >> (16 * index), 16) for index in range(8)]


class _Tone:
    def __init__(self, values, two_step=False):
        assert len(values) == len(INPUTS)
        for value in values:
            assert fits(value, 16), value
        # input renormalization: the tone is scaled by 2^shift so that its largest value fills 16 bits,
        # and the results are scaled back by the same power of two in the packer
        shift = 15 - max(bit_length(value) for value in values)
        self.input_shift = shift
        self.input_exponent = E0
        self.mantissa = {name: value << shift for name, value in zip(INPUTS, values)}
        self.exponent = {name: self.input_exponent for name in INPUTS}
        self.raw = {}
        self.ties = []
        self.saturated = []
        self.reciprocal = {}
        self.store = {"ishift": shift}
        self.two_step = two_step

    def check_exponent(self, name, value):
        assert EXPONENT_MIN <= value <= EXPONENT_MAX, (name, value)

    def renormalize(self, name, members, bits):
        """shared exponent and rounded mantissas of one group"""
        for member in members:
            self.check_exponent(member, self.raw[member][1])
        raws = [self.raw[member] for member in members]
        if self.two_step:
            group_exponent, results = renormalize_two_step(raws, bits)
        else:
            group_exponent, results = renormalize_one_step(raws, bits)
        self.check_exponent(name, group_exponent)

        mantissas = []
        for member, (rounded, tie) in zip(members, results):
            if tie:
                self.ties.append(member)
            mantissa = saturate(rounded, bits)
            if mantissa != rounded:
                self.saturated.append(member)
            mantissas.append(mantissa)
        return group_exponent, mantissas

    def operation(self, name, terms):
        total = 0
        exponent = None
        for sign, left, right in terms:
            a = self.mantissa[left]
            b = self.mantissa[right]
            assert fits(a, OPERAND_BITS) and fits(b, OPERAND_BITS), (name, left, right)
            total += sign * a * b
            assert fits(total, ACCUMULATOR_BITS), name
            if left in self.exponent and right in self.exponent:
                term_exponent = self.exponent[left] + self.exponent[right]
                assert exponent is None or exponent == term_exponent, (name, left, right)
                exponent = term_exponent
        self.raw[name] = (total, exponent)
        return total, exponent

    def group_done(self, group):
        name, members, exponent_name = group
        group_exponent, mantissas = self.renormalize(name, members, MANTISSA_BITS)
        self.store[exponent_name] = group_exponent
        for member, mantissa in zip(members, mantissas):
            self.mantissa[member] = mantissa
            self.exponent[member] = group_exponent
            self.store[member] = mantissa

    def normalizer(self, total, exponent):
        """sign, zero, normalized magnitude m, EPn and the seed"""
        self.check_exponent("RP", exponent)
        magnitude = abs(total)
        length = magnitude.bit_length()
        index = _floor_shift(magnitude, 8 - length) & 0x7f
        if magnitude == 0:
            normalized = 1 << 16
        else:
            normalized, tie = round_even(magnitude, 17 - length)
            if tie:
                self.ties.append("m")
            if normalized == 1 << 17:
                # the rounded magnitude is a power of two, so its seed is the first
                normalized = 1 << 16
                length += 1
                index = 0
        self.reciprocal.update(u=magnitude, n=length, idx=index)
        self.store["psign"] = int(total < 0)
        self.store["pzero"] = int(magnitude == 0)
        self.store["EPn"] = exponent + length
        self.check_exponent("EPn", self.store["EPn"])
        self.set_plain("m", normalized)
        self.set_plain("x0", SEED[index])

    def glue(self, target, product):
        """Newton step: z from y = m x, or x' from x z"""
        if target.startswith("z"):
            self.set_plain(target, ((1 << 34) - product) >> 17)
            return
        step = min(product >> 16, X_MAX)
        if target != "rs":
            self.set_plain(target, step)
            return
        self.reciprocal["x2"] = step
        reciprocal_exponent = -16 - self.store["EPn"]
        self.check_exponent("Er", reciprocal_exponent)
        self.reciprocal["Er"] = reciprocal_exponent
        self.set_plain("rs", -step if self.store["psign"] else step)
        self.exponent["rs"] = reciprocal_exponent

    def set_plain(self, name, value):
        assert fits(value, OPERAND_BITS), (name, value)
        self.mantissa[name] = value
        self.store[name] = value


def _floor_shift(value, shift):
    return value << shift if shift >= 0 else value >> -shift


def tone(values, bias=0, two_step=False):
    """results of one tone: 15-bit mantissas, exponent field, Eo, singular flag, words and trace"""
    assert fits(bias, 8), bias
    state = _Tone(list(values), two_step)
    group_of = {member: group for group in GROUPS for member in group[1]}
    remaining = {group[0]: set(group[1]) for group in GROUPS}

    # copies enter K1 straight from the bank read register
    for copy, source in COPIES.items():
        state.raw[copy] = (state.mantissa[source], state.input_exponent)
        remaining["K1"].discard(copy)

    for name, _, terms in OPS:
        total, exponent = state.operation(name, terms)
        kind, target = destination(name)
        if kind == "normalizer":
            state.normalizer(total, exponent)
        elif kind == "glue":
            state.glue(target, total)
        else:
            remaining[target].discard(name)
            if not remaining[target] and target != "KO":
                state.group_done(group_of[name])
    assert not any(remaining.values()), remaining

    packer_name, results, _ = group_of["o0"]
    output_exponent, mantissas = state.renormalize(packer_name, results, OUTPUT_BITS)
    output_exponent += state.input_shift
    state.check_exponent("Eo", output_exponent)
    # a tone whose biased exponent leaves eight bits is written as singular rather than clamped
    singular = bool(state.store["pzero"]) or not fits(output_exponent + bias, 8)
    if singular:
        mantissas = [0] * 16
        exponent_field = 0
    else:
        exponent_field = output_exponent + bias
    assert set(state.store) == set(VALUES) | set(EXPONENTS), set(VALUES) ^ set(state.store)

    trace = {
        "store": dict(state.store),
        "raw": dict(state.raw),
        "reciprocal": dict(state.reciprocal),
        "ties": state.ties,
        "saturated": state.saturated,
    }
    return {
        "mantissas": mantissas,
        "exponent": exponent_field,
        "eo": output_exponent,
        "singular": singular,
        "words": output_words(mantissas, exponent_field, singular),
        "trace": trace,
    }
