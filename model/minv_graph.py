"""Dataflow graph of one tone: operations, their terms, groups and store values.

The model evaluates this graph and the scheduler places it, so both read the same terms.
"""

# input values in bank order, v0 to v15
INPUTS = ["a", "dd", "e", "h", "br", "bi", "pr", "pi",
          "qr", "qi", "rr", "ri", "sr", "si", "gr", "gi"]

# store mantissa values, ids fixed (the schedule package uses them)
VALUES = [
    "d1", "T00r", "T00i", "T01r", "T01i", "T10r", "T10i", "T11r", "T11i",
    "ca", "cd", "cbr", "cbi",
    "S11", "S22", "S12r", "S12i",
    "d1sq",
    "d2", "U00r", "U00i", "U01r", "U01i", "U10r", "U10i", "U11r", "U11i",
    "W22", "W33", "W23r", "W23i",
    "N00", "N11", "N01r", "N01i",
    "M02r", "M02i", "M03r", "M03i", "M12r", "M12i", "M13r", "M13i",
    "m", "x0", "z0", "x1", "z1", "rs",
]

# store exponent and flag values, ids fixed
EXPONENTS = ["E1", "E2", "E3", "EN", "EPn", "psign", "pzero", "ishift"]

# copies from the bank read register into K1, no multiply
COPIES = {"ca": "a", "cd": "dd", "cbr": "br", "cbi": "bi"}

# groups: members in order, and the exponent each group writes
GROUPS = [
    ("K1", ["d1", "T00r", "T00i", "T01r", "T01i", "T10r", "T10i", "T11r", "T11i",
            "ca", "cd", "cbr", "cbi"], "E1"),
    ("K2", ["S11", "S22", "S12r", "S12i", "d1sq"], "E2"),
    ("K3", ["d2", "U00r", "U00i", "U01r", "U01i", "U10r", "U10i", "U11r", "U11i"], "E3"),
    ("KN", ["W22", "W33", "W23r", "W23i", "N00", "N11", "N01r", "N01i",
            "M02r", "M02i", "M03r", "M03i", "M12r", "M12i", "M13r", "M13i"], "EN"),
    ("KO", ["o%d" % i for i in range(16)], "Eo"),
]


def _terms(text):
    """'+ a dd - br br' -> [(+1, 'a', 'dd'), (-1, 'br', 'br')]"""
    words = text.split()
    terms = []
    for index in range(0, len(words), 3):
        sign = 1 if words[index] == "+" else -1
        terms.append((sign, words[index + 1], words[index + 2]))
    return terms


# operations: name, level, terms (sign, operand, operand); the first operand is the lane's A input
OPS = [
    ("d1", 1, _terms("+ a dd - br br - bi bi")),
    ("T00r", 1, _terms("+ dd pr - br rr + bi ri")),
    ("T00i", 1, _terms("+ dd pi - br ri - bi rr")),
    ("T01r", 1, _terms("+ dd qr - br sr + bi si")),
    ("T01i", 1, _terms("+ dd qi - br si - bi sr")),
    ("T10r", 1, _terms("+ a rr - br pr - bi pi")),
    ("T10i", 1, _terms("+ a ri - br pi + bi pr")),
    ("T11r", 1, _terms("+ a sr - br qr - bi qi")),
    ("T11i", 1, _terms("+ a si - br qi + bi qr")),

    ("S11", 2, _terms("+ d1 e - T00r pr - T00i pi - T10r rr - T10i ri")),
    ("S22", 2, _terms("+ d1 h - T01r qr - T01i qi - T11r sr - T11i si")),
    ("S12r", 2, _terms("+ d1 gr - T01r pr - T01i pi - T11r rr - T11i ri")),
    ("S12i", 2, _terms("+ d1 gi - T01i pr + T01r pi - T11i rr + T11r ri")),
    ("d1sq", 2, _terms("+ d1 d1")),

    ("d2", 3, _terms("+ S11 S22 - S12r S12r - S12i S12i")),
    ("U00r", 3, _terms("+ T00r S22 - T01r S12r - T01i S12i")),
    ("U00i", 3, _terms("+ T00i S22 - T01i S12r + T01r S12i")),
    ("U01r", 3, _terms("+ T01r S11 - T00r S12r + T00i S12i")),
    ("U01i", 3, _terms("+ T01i S11 - T00r S12i - T00i S12r")),
    ("U10r", 3, _terms("+ T10r S22 - T11r S12r - T11i S12i")),
    ("U10i", 3, _terms("+ T10i S22 - T11i S12r + T11r S12i")),
    ("U11r", 3, _terms("+ T11r S11 - T10r S12r + T10i S12i")),
    ("U11i", 3, _terms("+ T11i S11 - T10r S12i - T10i S12r")),
    ("W22", 3, _terms("+ d1sq S22")),
    ("W33", 3, _terms("+ d1sq S11")),
    ("W23r", 3, _terms("- d1sq S12r")),
    ("W23i", 3, _terms("- d1sq S12i")),

    ("P", 4, _terms("+ d1 d2")),
    ("N00", 4, _terms("+ d2 cd + U00r T00r + U00i T00i + U01r T01r + U01i T01i")),
    ("N11", 4, _terms("+ d2 ca + U10r T10r + U10i T10i + U11r T11r + U11i T11i")),
    ("N01r", 4, _terms("- d2 cbr + U00r T10r + U00i T10i + U01r T11r + U01i T11i")),
    ("N01i", 4, _terms("- d2 cbi + U00i T10r - U00r T10i + U01i T11r - U01r T11i")),
    ("M02r", 4, _terms("- d1 U00r")),
    ("M02i", 4, _terms("- d1 U00i")),
    ("M03r", 4, _terms("- d1 U01r")),
    ("M03i", 4, _terms("- d1 U01i")),
    ("M12r", 4, _terms("- d1 U10r")),
    ("M12i", 4, _terms("- d1 U10i")),
    ("M13r", 4, _terms("- d1 U11r")),
    ("M13i", 4, _terms("- d1 U11i")),

    ("y0", 5, _terms("+ m x0")),
    ("x1p", 6, _terms("+ x0 z0")),
    ("y1", 7, _terms("+ m x1")),
    ("x2p", 8, _terms("+ x1 z1")),
]

# level 9: result i is its numerator times rs, in value order
NUMERATORS = ["N00", "N11", "W22", "W33", "N01r", "N01i",
              "M02r", "M02i", "M03r", "M03i", "M12r", "M12i", "M13r", "M13i",
              "W23r", "W23i"]
OPS += [("o%d" % i, 9, [(1, NUMERATORS[i], "rs")]) for i in range(16)]

# where each operation's sum goes: a group member, the normalizer, or the Newton glue
GLUE = {"y0": "z0", "x1p": "x1", "y1": "z1", "x2p": "rs"}


def destination(op_name):
    if op_name == "P":
        return ("normalizer", None)
    if op_name in GLUE:
        return ("glue", GLUE[op_name])
    for group, members, _ in GROUPS:
        if op_name in members:
            return ("group", group)
    raise KeyError(op_name)


def check():
    multiplies = sum(len(terms) for _, _, terms in OPS)
    assert multiplies == 128, multiplies
    names = set(INPUTS) | set(VALUES)
    for name, _, terms in OPS:
        for _, left, right in terms:
            assert left in names and right in names, (name, left, right)
        destination(name)
    return multiplies


if __name__ == "__main__":
    print("operations", len(OPS), "multiplies", check())
