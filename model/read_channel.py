# ------------------------------------------------------------------
# read_channel.py
# Read-channel beats and sector framing
# ------------------------------------------------------------------

from code_table import SYMBOLS

BEATS_PER_CODEWORD = SYMBOLS // 2
BEATS_PER_SECTOR   = 8 * BEATS_PER_CODEWORD
PADDING_BEAT       = 0x0000


class Beat:

    def __init__(self, data, last=False, pickup=0):
        self.data = data
        self.last = bool(last)
        self.pickup = pickup

    def word(self):
        # {rx_id[1:0], rx_last, 1'b0, rx_data[15:0]}
        return (self.pickup << 18) | (int(self.last) << 17) | self.data


class FramedSector:

    def __init__(self, pickup):
        self.pickup = pickup
        self.framing_error = False
        self.data = []


def symbol_byte(hard, reliability):
    return (reliability << 6) | hard


def codeword_beats(hard, reliability):
    beats = []
    for q in range(BEATS_PER_CODEWORD):
        low = symbol_byte(hard[2 * q], reliability[2 * q])
        high = symbol_byte(hard[2 * q + 1], reliability[2 * q + 1])
        beats.append((high << 8) | low)
    return beats


def beat_symbols(words):
    hard = []
    reliability = []
    for word in words:
        for byte in (word & 0xFF, word >> 8):
            hard.append(byte & 0x3F)
            reliability.append(byte >> 6)
    return hard, reliability


def sector_beats(words, pickup):
    return [Beat(word, index == len(words) - 1, pickup) for index, word in enumerate(words)]


def frame(beats):
    # An unfinished sector at the end yields nothing
    sectors = []
    current = None
    dropping = False
    for beat in beats:
        if dropping:
            dropping = not beat.last
            continue
        if current is None:
            current = FramedSector(beat.pickup)
        current.data.append(beat.data)
        if len(current.data) == BEATS_PER_SECTOR:
            if not beat.last:
                current.framing_error = True
                dropping = True
            sectors.append(current)
            current = None
        elif beat.last:
            # early rx_last, padded with zero symbols of reliability 0
            current.framing_error = True
            current.data += [PADDING_BEAT] * (BEATS_PER_SECTOR - len(current.data))
            sectors.append(current)
            current = None
    return sectors
