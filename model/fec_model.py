# ------------------------------------------------------------------
# fec_model.py
# Read-path decoder from beats to sector stream
# ------------------------------------------------------------------

import reed_solomon
from ldpc_decoder import LdpcDecoder
from read_channel import BEATS_PER_CODEWORD, beat_symbols, frame
from sector import (CODEWORDS, DATA_BYTES, RS_CODEWORDS, byte_index, rs_location,
                    sector_bytes, suspect_bytes)

COUNTER_NAMES = ("CODEWORDS", "CODEWORDS_FAIL", "PASSES", "RS_CORRECTED", "RS_FAIL",
                 "SECTORS", "FRAMING_ERRORS")
COUNTER_MASK = (1 << 32) - 1
STREAM_BEATS = DATA_BYTES // 8


class StreamBeat:

    def __init__(self, data, last, pickup, user):
        self.data = data
        self.last = last
        self.pickup = pickup
        self.user = user

    def word(self):
        # {3'b0, tlast, tuser[1:0], tid[1:0], tdata[63:0]}
        return (int(self.last) << 68) | (self.user << 66) | (self.pickup << 64) | self.data


class RsOutcome:

    def __init__(self, erasures, syndrome, pattern, corrected):
        self.erasures = erasures
        self.syndrome = syndrome
        self.pattern = pattern
        self.corrected = corrected
        self.uncorrectable = pattern is None


class SectorResult:

    def __init__(self, framed):
        self.pickup = framed.pickup
        self.framing_error = framed.framing_error
        self.codewords = []
        self.rs = []
        self.data = []
        self.beats = []

    @property
    def uncorrectable(self):
        return any(outcome.uncorrectable for outcome in self.rs)

    def user(self):
        return (int(self.uncorrectable) << 1) | int(self.framing_error)


class FecModel:

    def __init__(self, pass_limit=16, overflow_fail=False, lanes=32):
        self.pass_limit = min(max(pass_limit, 1), 16)
        self.overflow_fail = overflow_fail
        self.decoder = LdpcDecoder(lanes=lanes)
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def run(self, beats):
        results = [self.sector(framed) for framed in frame(beats)]
        stream = [beat for result in results for beat in result.beats]
        return results, stream

    def sector(self, framed):
        result = SectorResult(framed)

        # LDPC decoding
        for n in range(CODEWORDS):
            words = framed.data[BEATS_PER_CODEWORD * n:BEATS_PER_CODEWORD * (n + 1)]
            hard, reliability = beat_symbols(words)
            decoded = self.decoder.decode(hard, reliability, self.pass_limit)
            result.codewords.append(decoded)
            self.count("CODEWORDS")
            self.count("PASSES", decoded.passes)
            if decoded.failed:
                self.count("CODEWORDS_FAIL")

        # sector bytes and erasure lists
        data = sector_bytes([decoded.estimates for decoded in result.codewords])
        suspect = suspect_bytes([decoded.flags for decoded in result.codewords])
        lists = [reed_solomon.ErasureList() for _ in range(RS_CODEWORDS)]
        for index, flag in enumerate(suspect):
            if flag:
                codeword, position = rs_location(index)
                lists[codeword].add(position)

        # RS solving in place
        for codeword in range(RS_CODEWORDS):
            erasures = lists[codeword]
            received = [data[byte_index(codeword, position)] for position in range(reed_solomon.LENGTH)]
            syndrome = reed_solomon.syndromes(received)
            if erasures.overflow and self.overflow_fail:
                pattern = None
            elif erasures.overflow:
                pattern = reed_solomon.decode(syndrome, [])
            else:
                pattern = reed_solomon.decode(syndrome, erasures.positions)
            corrected = 0
            if pattern is not None:
                for position, value in pattern.items():
                    if value:
                        data[byte_index(codeword, position)] ^= value
                        corrected += 1
            result.rs.append(RsOutcome(erasures, syndrome, pattern, corrected))
            self.count("RS_CORRECTED", corrected)
            if pattern is None:
                self.count("RS_FAIL")
        result.data = data[:DATA_BYTES]

        # sector stream
        user = result.user()
        for t in range(STREAM_BEATS):
            word = int.from_bytes(bytes(result.data[8 * t:8 * t + 8]), "little")
            result.beats.append(StreamBeat(word, t == STREAM_BEATS - 1, result.pickup, user))
        self.count("SECTORS")
        if result.framing_error:
            self.count("FRAMING_ERRORS")
        return result

    def counter_values(self):
        return [self.counters[name] for name in COUNTER_NAMES]
