import collections

import make_vectors
from minv_graph import GROUPS
from minv_model import MANTISSA_BITS, OUTPUT_BITS, bit_length, tone

LANE_BITS = 18

CLASSES = [
    "zero group",
    "zero member",
    "exact left shift",
    "short member rounded in a long group",
    "short member tie in a long group",
    "short member tie in a long group, negative",
    "packer result of 16 to 18 bits",
    "residual shift of 18 or more",
    "tie at the residual",
    "tie at the residual, negative",
    "lane round bit at d = 0",
    "lane round bit at d = 0, negative",
    "tie in the lane at d = 0",
    "tie in the lane at d = 0, negative",
    "lane round bit breaks a residual tie",
    "lane round bit breaks a residual tie, negative",
    "lane sticky bit breaks a tie",
    "lane sticky bit breaks a tie, negative",
    "lane sticky bit breaks a tie at d = 0",
    "lane sticky bit breaks a tie at d = 0, negative",
    "saturating round-up",
    "negative power of two sets the exponent",
]

# classes that no tone can reach, with the reason
NEVER = {
    ("K1", "residual shift of 18 or more"):
        "the top of K1 is at most 2 (three products of 16-bit inputs at 2^-30), so d is at most 15",
    ("KO", "exact left shift"):
        "the largest numerator and rs are both at least 2^16, so the top result has 32 bits or more and d >= 3",
    ("KO", "lane round bit at d = 0"): "d >= 3 in the packer",
    ("KO", "lane round bit at d = 0, negative"): "d >= 3 in the packer",
    ("KO", "tie in the lane at d = 0"): "d >= 3 in the packer",
    ("KO", "tie in the lane at d = 0, negative"): "d >= 3 in the packer",
    ("KO", "lane sticky bit breaks a tie at d = 0"): "d >= 3 in the packer",
    ("KO", "lane sticky bit breaks a tie at d = 0, negative"): "d >= 3 in the packer",
    ("KO", "short member tie in a long group"):
        "a short result is a numerator of 1 or -1 times rs, whose d is at least 18, so it rounds to 0 without a tie",
    ("KO", "short member tie in a long group, negative"):
        "a short result is a numerator of 1 or -1 times rs, whose d is at least 18, so it rounds to 0 without a tie",
    ("KO", "negative power of two sets the exponent"): "rs is never a power of two",
}


def lane(total):
    """bit length, lane shift p, 18-bit mantissa, round bit and sticky bit of one sum"""
    length = bit_length(total)
    shift = max(length - (LANE_BITS - 1), 0)
    mantissa = total >> shift
    round_bit = (total >> (shift - 1)) & 1 if shift else 0
    sticky = int(total & ((1 << (shift - 1)) - 1) != 0) if shift > 1 else 0
    return length, shift, mantissa, round_bit, sticky


def members(values):
    """every group member of one tone with its lane fields and residual shift d"""
    result = tone(values)
    trace = result["trace"]
    records = []
    for group, names, _ in GROUPS:
        bits = OUTPUT_BITS if group == "KO" else MANTISSA_BITS
        sums = [trace["raw"][name] for name in names]
        top = max(exponent + bit_length(total) for total, exponent in sums)
        group_exponent = top - (bits - 1)
        fields = [lane(total) for total, _ in sums]
        long_group = any(shift > 0 for _, shift, _, _, _ in fields)
        zero_group = not any(total for total, _ in sums)
        for name, (total, exponent), (length, shift, mantissa, round_bit, sticky) in zip(names, sums, fields):
            residual = group_exponent - exponent - shift
            if residual > 0:
                half = (mantissa >> (residual - 1)) & 1
                below = mantissa & ((1 << (residual - 1)) - 1) != 0
                kept = mantissa >> residual
            else:
                half, below, kept = round_bit if residual == 0 else 0, False, mantissa
            records.append(dict(
                group=group, name=name, total=total, exponent=exponent, length=length, shift=shift,
                round=round_bit, sticky=sticky, residual=residual, half=half, below=below, kept=kept,
                top=top, long_group=long_group, zero_group=zero_group,
                tie=name in trace["ties"], saturated=name in trace["saturated"]))
    return records, result


def classes_of(member):
    total = member["total"]
    residual = member["residual"]
    if member["zero_group"]:
        return ["zero group"]
    if total == 0:
        return ["zero member"]
    if residual < 0:
        return ["exact left shift"]

    sign = ", negative" if total < 0 else ""
    even = member["kept"] % 2 == 0
    visible_tie = member["half"] and not member["below"]
    exact_tie = residual > 0 and visible_tie and not member["round"] and not member["sticky"]
    found = []
    if member["shift"] == 0 and residual > 0 and member["long_group"]:
        found.append("short member rounded in a long group")
        if exact_tie:
            found.append("short member tie in a long group" + sign)
    if member["group"] == "KO" and member["shift"] == 0 and 15 <= member["length"] <= 17:
        found.append("packer result of 16 to 18 bits")
    if residual >= LANE_BITS:
        found.append("residual shift of 18 or more")
    if exact_tie:
        found.append("tie at the residual" + sign)
    if residual == 0 and member["round"]:
        found.append("lane round bit at d = 0" + sign)
        if not member["sticky"]:
            found.append("tie in the lane at d = 0" + sign)
    if residual > 0 and visible_tie and member["round"] and not member["sticky"] and even:
        found.append("lane round bit breaks a residual tie" + sign)
    if visible_tie and (residual == 0 or not member["round"]) and member["sticky"] and even:
        found.append("lane sticky bit breaks a tie" + (" at d = 0" if residual == 0 else "") + sign)
    if member["saturated"]:
        found.append("saturating round-up")
    if total < 0 and (-total) & (-total - 1) == 0 and member["exponent"] + member["length"] == member["top"]:
        found.append("negative power of two sets the exponent")
    return found


def reached(tones):
    """number of tones that reach each (group, class)"""
    counts = collections.Counter()
    for values in tones:
        records, result = members(values)
        found = set()
        for member in records:
            # a singular tone's results are written as zeros, so only its zero groups count
            if result["singular"] and not member["zero_group"]:
                continue
            found |= {(member["group"], name) for name in classes_of(member)}
        counts.update(found)
    return counts


def expected():
    pairs = set()
    for group, _, _ in GROUPS:
        for name in CLASSES:
            if name == "packer result of 16 to 18 bits" and group != "KO":
                continue
            if (group, name) not in NEVER:
                pairs.add((group, name))
    return pairs


def test_edge_tones_reach_every_class():
    edge = reached(make_vectors.EDGE_TONES)
    random = reached(make_vectors.random_tones(make_vectors.RANDOM_TONES, make_vectors.RANDOM_SEED))
    groups = [group for group, _, _ in GROUPS]
    print("\n%-48s %s" % ("tones reaching a class (edge / random)", "".join("%12s" % group for group in groups)))
    for name in CLASSES:
        print("%-48s %s" % (name, "".join("%12s" % ("%d / %d" % (edge[group, name], random[group, name]))
                                          for group in groups)))
    missing = sorted(expected() - set(edge))
    assert not missing, missing
    assert not set(NEVER) & (set(edge) | set(random))


def test_classes_agree_with_model():
    tones = make_vectors.EDGE_TONES + make_vectors.random_tones(200, make_vectors.RANDOM_SEED)
    for values in tones:
        records, _ = members(values)
        for member in records:
            # a lane that shifted never needs a left shift
            assert member["residual"] >= 0 or member["shift"] == 0, member

            # the one-step rounding ties exactly where the two-step fields say so
            two_step_tie = (member["residual"] > 0 and member["half"] and not member["below"]
                            and not member["round"] and not member["sticky"]) or \
                           (member["residual"] == 0 and member["round"] and not member["sticky"])
            assert two_step_tie == member["tie"], (values, member)
