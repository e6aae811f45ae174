from minv_model import tone, tone_beats
from minv_packets import Output, Stream

IDENTITY = [16384] * 4 + [0] * 12


def configuration(count, bias=0, half=0):
    return count | ((bias & 0xff) << 8) | (half << 16)


def send_configuration(stream, count, bias=0, half=0, tlast=1):
    stream.beat(configuration(count, bias, half), tlast, 1)


def send_tones(stream, tones, beats=None):
    data = [beat for values in tones for beat in tone_beats(values)]
    beats = len(data) if beats is None else beats
    for index in range(beats):
        stream.beat(data[index] if index < len(data) else 0, int(index == beats - 1), 0)


def ramp(count):
    return [[(tone_index * 16 + index) * 64 for index in range(16)] for tone_index in range(count)]


def test_defaults_after_reset():
    stream = Stream()
    assert (stream.count, stream.bias, stream.half) == (114, 0, 0)
    send_configuration(stream, 3, bias=-5, half=1)
    stream.reset()
    assert (stream.count, stream.bias, stream.half) == (114, 0, 0)


def test_configuration_and_snapshot():
    stream = Stream()
    send_configuration(stream, 2, bias=-7, half=1)
    send_tones(stream, ramp(2))
    send_configuration(stream, 1, bias=12, half=1)
    send_tones(stream, ramp(1))
    first, second = stream.packets
    assert (first.count, first.bias, first.half) == (2, -7, 1)
    assert (second.count, second.bias, second.half) == (1, 12, 1)
    assert first.tone_values(1) == ramp(2)[1]
    assert first.results[0] == tone(ramp(2)[0], -7)
    assert stream.errors == []


def test_tuser_only_on_first_beat():
    stream = Stream()
    send_configuration(stream, 1)
    beats = tone_beats(IDENTITY)
    stream.beat(beats[0], 0, 0)
    stream.beat(beats[1], 1, 1)
    assert len(stream.packets) == 1 and stream.packets[0].tone_values(0) == IDENTITY
    assert stream.count == 1 and stream.errors == []


def test_halves_alternate():
    stream = Stream()
    send_configuration(stream, 1, half=1)
    for _ in range(3):
        send_tones(stream, ramp(1))
    send_configuration(stream, 1, half=1)
    send_tones(stream, ramp(1))
    assert [packet.half for packet in stream.packets] == [1, 0, 1, 1]


def test_bad_tone_count_is_ignored():
    stream = Stream()
    send_configuration(stream, 2, bias=3, half=1)
    for count in (0, 129, 255):
        send_configuration(stream, count, bias=-1, half=0)
    assert (stream.count, stream.bias, stream.half) == (2, 3, 1)
    assert stream.errors == ["tone count"] * 3


def test_configuration_without_tlast():
    stream = Stream()
    send_configuration(stream, 1, bias=4, tlast=0)
    stream.beat(0x1234, 0, 1)
    stream.beat(0x5678, 1, 0)
    send_tones(stream, ramp(1))
    assert (stream.count, stream.bias) == (1, 4)
    assert len(stream.packets) == 1 and stream.packets[0].tone_values(0) == ramp(1)[0]
    assert stream.errors == ["configuration without tlast"]


def test_early_tlast():
    stream = Stream()
    send_configuration(stream, 3)
    send_tones(stream, ramp(3), beats=3)
    send_tones(stream, ramp(3))
    short, whole = stream.packets
    assert short.malformed and not whole.malformed
    assert short.tone_values(0) == ramp(3)[0]
    assert short.tone_values(1) == ramp(3)[1][:8] + [0] * 8
    assert short.results[2]["singular"]
    assert short.half == 0 and whole.half == 1
    assert stream.errors == ["early tlast"]


def test_missing_tlast():
    stream = Stream()
    send_configuration(stream, 1)
    beats = tone_beats(IDENTITY)
    stream.beat(beats[0], 0, 0)
    stream.beat(beats[1], 0, 0)
    stream.beat(0xdead, 0, 1)
    stream.beat(0xbeef, 1, 0)
    send_tones(stream, ramp(1))
    assert [packet.tone_values(0) for packet in stream.packets] == [IDENTITY, ramp(1)[0]]
    assert stream.packets[0].malformed
    assert stream.errors == ["data without tlast"]


def loaded(counts, first_half=0):
    stream = Stream()
    output = Output()
    stream.half = first_half
    for count in counts:
        send_configuration(stream, count, half=stream.half)
        send_tones(stream, ramp(count))
    return stream.packets, output


def test_output_banks():
    packets, output = loaded([2])
    output.write_packet(packets[0])
    words = packets[0].results[1]["words"]
    assert output.words[(0, 1, 0)] == words[0] and output.words[(0, 1, 1)] == words[1]
    assert output.read(3) == words[1]
    assert output.read(5) is None


def test_read_port_order():
    packets, output = loaded([2, 1, 2])
    for packet in packets:
        output.write_packet(packet)
    assert [packet.half for packet in packets] == [0, 1, 0]

    first, second, third = (packet.results for packet in packets)
    assert [output.read(address) for address in range(4)] == [first[0]["words"][0], first[0]["words"][1],
                                                               first[1]["words"][0], first[1]["words"][1]]
    # idle addresses after the last word do not matter
    assert output.read(3) == first[1]["words"][1]
    assert output.read(7) is None
    assert output.read(0) == second[0]["words"][0]
    assert output.read(1) == second[0]["words"][1]
    assert output.read(0) == third[0]["words"][0]
    assert output.read(3) == third[1]["words"][1]
    assert output.read(0) == third[0]["words"][0]
    assert output.listed == [] and output.last_half == 0
    assert output.errors == []


def test_read_port_empty_list():
    packets, output = loaded([1], first_half=1)
    assert output.read(0) is None
    output.write_packet(packets[0])
    assert output.read(1) == packets[0].results[0]["words"][1]
    assert output.read(0) == packets[0].results[0]["words"][0]
    assert output.listed == [] and output.last_half == 1
    assert output.read(1) == packets[0].results[0]["words"][1]

    output.reset()
    assert output.read(1) is None
    output.bist()
    assert output.words == {}


def test_list_overflow():
    packets, output = loaded([1] * 5)
    for packet in packets:
        output.write_packet(packet)
    assert output.listed == packets[:4]
    assert output.errors == ["list overflow"]
