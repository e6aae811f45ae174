"""Writes tests/cases/tones_changing.hex for the idle bench from the model.

Every tone of the file has an input shift and a leading-block exponent e1 that differ from the tone
before it, so a store chain that keeps an earlier tone's value changes the result. The lines have the
format of make_vectors.py.
"""

import pathlib
import random
import sys

from make_vectors import CASES, gram, scaled_values, uniform, vector_line
from minv_model import tone

CHAIN_SEED = 4421
CHAIN_TONES = 48

# a tone shifted by 3 behind a full-scale one, whose exponent comes out 3 low where the packer takes
# the earlier tone's shift
FIRST_SHIFTS = [0, 3]


def candidate(generator):
    """A regularized covariance whose leading pair of antennas is weaker than the rest by up to 2^-7."""
    amplitude = 4096
    weak = uniform(generator, 0, 7)
    channel = []
    for _ in range(4):
        row = []
        for column in range(4):
            scale = amplitude >> (weak if column < 2 else 0)
            row.append((uniform(generator, -scale, scale), uniform(generator, -scale, scale)))
        channel.append(row)
    noise_shift = uniform(generator, 4, 24)
    matrix = gram(channel, (amplitude * amplitude) >> noise_shift)
    peak = uniform(generator, 16384, 32767) >> uniform(generator, 0, 7)
    return scaled_values(matrix, peak)


def features(values):
    """input shift and e1 of a tone, or None for a singular one"""
    result = tone(values)
    if result["singular"]:
        return None
    store = result["trace"]["store"]
    return store["ishift"], store["E1"]


def changing_tones(count, seed):
    generator = random.Random(seed)
    chain = []
    before = None
    while len(chain) < count:
        values = candidate(generator)
        found = features(values)
        if found is None:
            continue
        shift, e1 = found
        if len(chain) < len(FIRST_SHIFTS) and shift != FIRST_SHIFTS[len(chain)]:
            continue
        if before is not None and (shift == before[0] or e1 == before[1]):
            continue
        chain.append(values)
        before = found
    return chain


def check_chain(chain):
    """every tone's input shift and e1 differ from the tone before"""
    found = [features(values) for values in chain]
    assert None not in found, "a singular tone in the chain"
    for index in range(1, len(found)):
        (shift_before, e1_before), (shift, e1) = found[index - 1], found[index]
        assert shift != shift_before, (index, shift)
        assert e1 != e1_before, (index, e1)
    return found


def write_all(folder):
    chain = changing_tones(CHAIN_TONES, CHAIN_SEED)
    check_chain(chain)
    folder.mkdir(parents=True, exist_ok=True)
    lines = [vector_line(values, tone(values)) for values in chain]
    (folder / "tones_changing.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    write_all(pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASES)
