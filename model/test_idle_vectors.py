import make_idle_vectors
from make_vectors import CASES
from minv_model import tone
from test_model import decode


def test_changing_tones_regenerate(tmp_path):
    make_idle_vectors.write_all(tmp_path)
    name = "tones_changing.hex"
    assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes()


def test_every_tone_changes_shift_and_e1():
    lines = (CASES / "tones_changing.hex").read_text().split("\n")[:-1]
    assert len(lines) == make_idle_vectors.CHAIN_TONES
    chain = [decode(line)[0] for line in lines]
    found = make_idle_vectors.check_chain(chain)
    assert [shift for shift, _ in found[:2]] == make_idle_vectors.FIRST_SHIFTS
    for line, values in zip(lines, chain):
        _, mantissas, output_exponent, _, singular = decode(line)
        result = tone(values)
        assert (mantissas, output_exponent, singular) == (result["mantissas"], result["eo"], 0)


def test_chain_check_fails_on_a_repeated_shift():
    chain = make_idle_vectors.changing_tones(4, make_idle_vectors.CHAIN_SEED)
    try:
        make_idle_vectors.check_chain([chain[0], chain[0]] + chain[1:])
    except AssertionError:
        return
    raise AssertionError("a tone repeated after itself passed the chain check")
