"""Writes the tone vectors in tests/cases from the model.

One line per tone, 128 hex digits: the input tone in bits 511:256 (v15 on top), the sixteen 15-bit
mantissas in bits 255:16 (mantissa 15 on top), Eo in bits 15:6 as 10-bit two's complement and the
singular flag in bit 0. A singular tone carries zero mantissas and Eo = 0. The testbench applies its
packet's bias itself.

Random tones use only integer arithmetic and random.Random.random(), whose sequence Python keeps
stable, so the files repeat byte for byte.
"""

import pathlib
import random
import sys

from minv_model import SEED, tone, twos

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
RANDOM_SEED = 7919
RANDOM_TONES = 600
OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def diagonal(a, dd, e, h):
    return [a, dd, e, h] + [0] * 12


EDGE_TONES = [
    # zero and exactly singular
    [0] * 16,
    diagonal(16384, 16384, 0, 16384),
    [16384, 16384, 16384, 16384, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 16384, 0],
    # d1 = 0 with A invertible, and d1 rounded to zero
    [16384, 16384, 16384, 16384, 16384, 0, 8192, 0, 0, 0, 0, 0, 8192, 0, 0, 0],
    [25000, 25000, 25000, 25000, 24999, 223, 8000, 0, 0, 0, 0, 0, 8000, 0, 0, 0],
    # identity-like and diagonal
    diagonal(16384, 16384, 16384, 16384),
    diagonal(16384, 8192, 4096, 2048),
    diagonal(32767, 32767, 32767, 32767),
    diagonal(1, 1, 1, 1),
    diagonal(1, 32767, 1, 32767),
    diagonal(3, 5, 7, 11),
    diagonal(-16384, 16384, 16384, 16384),
    # extremes
    [1] * 16,
    diagonal(-32768, -32768, -32768, -32768),
    [-32768, -32768, -32768, -32768] + [32767] * 12,
    [32767] * 16,
    [-32768] * 16,
    [32767, 32767, 32767, 32767, -32768, -32768, 0, 0, 0, 0, 0, 0, 0, 0, -32768, -32768],
    [0, 0, 0, 0, 16384, 0, 0, 0, 0, 0, 0, 0, 0, 0, 16384, 0],
    [0, 0, 0, 0, 0, 0, 0, 0, 23170, 0, 0, 0, 0, 23170, 0, 0],
    # non-positive-definite values
    [-12027, 30544, 2890, -5133, 19411, -24571, 8237, 3356, -17050, 29901, -1288, 7440, -31870, 14253, 622, -9316],
    [4409, -30013, -22147, 17820, -2561, 12896, -27340, 5011, 9975, -14418, 31207, -6669, 257, 20188, -11853, -3400],
    [9, -7, 3, 12, -15, 4, 8, -2, 11, -13, 6, 1, -9, 14, -4, 10],
    # near-singular positive definite
    [20000, 20000, 20000, 20000, 19999, 0, 19998, 0, 19997, 0, 19999, 0, 19998, 0, 19999, 0],
    [32767, 32700, 32767, 32700, 32733, 0, 0, 0, 0, 0, 0, 0, 0, 0, 32733, 0],
    # normalizer rounds m up to 2^17
    [24617, 22672, 24104, 23486, -5164, -5128, -2031, 7278, -5907, -4091, -4846, 815, -1657, 2980, -7281, -4046],
    [15449, 19549, 22028, 18794, 3763, 2916, 8326, -7084, 4397, 4424, -7115, -11325, 10717, -4189, -3968, 3575],
    # ties to even: normalizer, K1, K2, K2b, K3, KW, KN, KO
    [1536, 2496, 106, 5120, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],
    [27, 2, 28, 3, -11, -5, -30, 17, 12, -26, -22, -30, 6, 28, 17, 26],
    [3, 13, 14, 7, -1, -15, -4, 12, 1, 4, 5, 1, 5, -5, -4, 6],
    [142, 349, 348, 97, -294, -65, 74, -82, -53, -468, 6, 215, -303, 452, 444, 84],
    [50, 69, 20, 77, 164, 170, 116, -58, 227, 0, -116, 92, -87, 172, 122, 84],
    [228, 1760, 10, 176, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],
    [50, 33, 54, 60, -22, 4, 25, -39, 0, 11, -59, 48, 52, 60, 4, -3],
    [31, 16, 2, 29, -11, 5, -17, -1, 19, 5, -4, 5, 19, -3, 28, -24],
    [6, 4224, 1216, 464, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],
    [1824, 72, 94, 40, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],
    [16, 12, 50, 9, -57, -8, 45, -36, -16, 40, 1, 17, -61, -48, 2, 4],
    [224, 61, 2048, 1472, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],
    [6, 10, 0, 8, -16, -14, -3, 13, -6, -14, 8, -4, 6, -10, -3, 11],
    [-1223, -24988, 515, -16864, -23553, 4053, 19988, 17072, -32699, -20969, 18816, 26268, 31149, -22465, 20821, -14527],
    # saturation in the 18-bit groups
    [6448, 25388, 12061, 18664, -2422, -1930, 86, -1585, -2351, -3127, -10065, 10182, 2672, 15239, 7748, -10284],
    [10392, 10868, 19547, 12260, -5142, -2076, 8980, -2076, 5114, 2137, -1362, 4836, -2279, 953, 681, 2852],
    [17744, 12525, 8102, 26471, 7612, -3089, -2269, 1331, -5150, -174, 212, 4259, 1052, -5547, -2909, -1548],
    [24116, 24558, 24914, 17317, -8148, -9945, -6195, 3796, -82, 5915, -1475, -8800, -1407, -5178, -4058, -8369],
]


def uniform(generator, low, high):
    """integer from low to high inclusive"""
    return low + int(generator.random() * (high - low + 1))


def gram(channel, noise):
    """H^H H + noise I of a 4x4 Gaussian-integer channel, as (re, im) rows"""
    matrix = [[None] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            real = imag = 0
            for k in range(4):
                hr_i, hi_i = channel[k][i]
                hr_j, hi_j = channel[k][j]
                real += hr_i * hr_j + hi_i * hi_j
                imag += hr_i * hi_j - hi_i * hr_j
            matrix[i][j] = (real + (noise if i == j else 0), imag)
    return matrix


def scaled_values(matrix, peak):
    """value order of a Hermitian integer matrix, scaled so that its largest diagonal becomes peak"""
    top = max(matrix[i][i][0] for i in range(4))
    entries = [matrix[i][i][0] for i in range(4)]
    for i, j in OFF_DIAGONAL:
        entries += list(matrix[i][j])
    # round half up, in integers
    return [(2 * entry * peak + top) // (2 * top) for entry in entries]


def random_tone(generator):
    """a regularized covariance over a wide range of scales and conditioning"""
    amplitude = 4096
    channel = [[(uniform(generator, -amplitude, amplitude), uniform(generator, -amplitude, amplitude))
                for _ in range(4)] for _ in range(4)]

    dependent = [0, 0, 0, 0, 0, 1, 1, 2][uniform(generator, 0, 7)]
    for column in range(4 - dependent, 4):
        spread = amplitude >> uniform(generator, 0, 10)
        for row in range(4):
            real, imag = channel[row][column - 1]
            channel[row][column] = (real + uniform(generator, -spread, spread),
                                    imag + uniform(generator, -spread, spread))

    noise_shift = uniform(generator, 0, 32)
    noise = 0 if noise_shift == 32 else (amplitude * amplitude) >> noise_shift
    matrix = gram(channel, noise)
    peak = uniform(generator, 16384, 32767) >> uniform(generator, 0, 7)
    return scaled_values(matrix, peak)


def random_tones(count, seed):
    generator = random.Random(seed)
    return [random_tone(generator) for _ in range(count)]


def vector_line(values, result):
    line = 0
    for index, value in enumerate(values):
        line |= twos(value, 16) << (256 + 16 * index)
    if result["singular"]:
        line |= 1
    else:
        for index, mantissa in enumerate(result["mantissas"]):
            line |= twos(mantissa, 15) << (16 + 15 * index)
        line |= twos(result["eo"], 10) << 6
    return "%0128x" % line


def write_tones(path, tones):
    lines = [vector_line(values, tone(values)) for values in tones]
    path.write_text("\n".join(lines) + "\n")


def write_all(folder):
    folder.mkdir(parents=True, exist_ok=True)
    write_tones(folder / "tones_random.hex", random_tones(RANDOM_TONES, RANDOM_SEED))
    write_tones(folder / "tones_edge.hex", EDGE_TONES)
    (folder / "seed.hex").write_text("".join("%05x\n" % value for value in SEED))


if __name__ == "__main__":
    write_all(pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASES)
