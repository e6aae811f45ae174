"""Packet-level model of MINV: the stream input, the output banks and the read port, without cycle timing."""

from minv_model import beat_values, tone

TONES_AFTER_RESET = 114
MAX_TONES = 128
LIST_DEPTH = 4


class Packet:
    def __init__(self, count, bias, half):
        self.count = count
        self.bias = bias
        self.half = half
        self.beats = []
        self.malformed = False
        self._results = None

    def tone_values(self, index):
        return beat_values(self.beats[2 * index]) + beat_values(self.beats[2 * index + 1])

    @property
    def results(self):
        if self._results is None:
            self._results = [tone(self.tone_values(index), self.bias) for index in range(self.count)]
        return self._results


class Stream:
    """Accepted beats in, data packets and error events out."""

    def __init__(self):
        self.packets = []
        self.errors = []
        self.reset()

    def reset(self):
        self.count = TONES_AFTER_RESET
        self.bias = 0
        self.half = 0
        self.loading = None
        self.dropping = False

    def configure(self, tdata):
        count = tdata & 0xff
        if not 1 <= count <= MAX_TONES:
            return False
        self.count = count
        bias = (tdata >> 8) & 0xff
        self.bias = bias - 256 if bias & 0x80 else bias
        self.half = (tdata >> 16) & 1
        return True

    def beat(self, tdata, tlast, tuser):
        if self.dropping:
            self.dropping = not tlast
            return

        if self.loading is None:
            if tuser:
                valid = self.configure(tdata)
                if not valid:
                    self.errors.append("tone count")
                elif not tlast:
                    self.errors.append("configuration without tlast")
                self.dropping = not tlast
                return
            self.loading = Packet(self.count, self.bias, self.half)
            self.half ^= 1

        packet = self.loading
        packet.beats.append(tdata)
        expected = 2 * packet.count
        if len(packet.beats) == expected:
            if not tlast:
                packet.malformed = True
                self.errors.append("data without tlast")
                self.dropping = True
            self.finish()
        elif tlast:
            # the loader fills the rest of the packet with zero beats
            packet.beats += [0] * (expected - len(packet.beats))
            packet.malformed = True
            self.errors.append("early tlast")
            self.finish()

    def finish(self):
        self.packets.append(self.loading)
        self.loading = None


class Output:
    """Output bank contents {half, tone, word} and the read port's packet list."""

    def __init__(self):
        self.words = {}
        self.errors = []
        self.reset()

    def reset(self):
        self.listed = []
        self.finished = False
        self.last_half = 0

    def bist(self):
        self.words.clear()
        self.reset()

    def write(self, packet, index):
        """the two words of one tone; the packet joins the list with its first tone"""
        if index == 0:
            if len(self.listed) < LIST_DEPTH:
                self.listed.append(packet)
            else:
                self.errors.append("list overflow")
        words = packet.results[index]["words"]
        for word in range(2):
            self.words[(packet.half, index, word)] = words[word]

    def write_packet(self, packet):
        for index in range(packet.count):
            self.write(packet, index)

    def read(self, address):
        """the word that eq_addr selects, or None where the bank holds nothing defined"""
        if self.listed and self.finished and address == 0:
            self.last_half = self.listed.pop(0).half
            self.finished = False
        half = self.listed[0].half if self.listed else self.last_half
        if self.listed and address == 2 * self.listed[0].count - 1:
            self.finished = True
        return self.words.get((half, address >> 1, address & 1))
