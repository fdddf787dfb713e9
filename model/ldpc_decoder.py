# ------------------------------------------------------------------
# ldpc_decoder.py
# Bit-exact symbol-flipping decoder, 32 or 16 lanes
# ------------------------------------------------------------------

from collections import deque

from code_table import CHECKS, COLUMNS, ROWS, SIZE, SYMBOLS, load
from galois import GF64

SYNDROME_DELAY = 3
NO_FLIP_SLOTS  = 2


class DecodeResult:

    def __init__(self, estimates, checks, passes, pass_limit):
        self.estimates = estimates
        self.checks = checks
        self.flags = [value != 0 for value in checks]
        self.passes = passes
        self.pass_limit = pass_limit
        self.failed = any(self.flags)
        self.at_limit = passes == pass_limit


def score(value, candidates, channel, reliability):
    total = 2 * sum(1 for candidate in candidates if candidate == value)
    if value == channel:
        total += reliability
    return total


def vote(estimate, channel, reliability, candidates):
    # Best value is the first of v0, v1, v2, y at the top score
    options = candidates + [channel]
    scores = [score(value, candidates, channel, reliability) for value in options]
    best = options[scores.index(max(scores))]
    if max(scores) > score(estimate, candidates, channel, reliability):
        return best
    return estimate


class LdpcDecoder:

    def __init__(self, table=None, lanes=32):
        if lanes not in (16, 32):
            raise ValueError("lanes must be 16 or 32")
        self.table = table or load()
        self.lanes = lanes
        self.slots_per_column = SIZE // lanes
        self.slots_per_pass = COLUMNS * self.slots_per_column

        # check index and coefficients per symbol
        table = self.table
        self.check_index = [[SIZE * row + table.check_of(row, column, position)
                             for row in range(ROWS)]
                            for column in range(COLUMNS) for position in range(SIZE)]
        self.forward = [[GF64.product[table.coefficients[row][column]] for row in range(ROWS)]
                        for column in range(COLUMNS)]
        self.backward = [[GF64.product[table.inverses[row][column]] for row in range(ROWS)]
                         for column in range(COLUMNS)]

    def slot_symbols(self, slot_in_pass):
        column = slot_in_pass // self.slots_per_column
        first = (slot_in_pass % self.slots_per_column) * self.lanes
        return column, range(SIZE * column + first, SIZE * column + first + self.lanes)

    def decode(self, channel, reliability, pass_limit=16):
        if len(channel) != SYMBOLS or len(reliability) != SYMBOLS:
            raise ValueError("an LDPC codeword is 864 symbols")
        if not 1 <= pass_limit <= 16:
            raise ValueError("pass limit must be 1 to 16")

        estimates = [0] * SYMBOLS
        syndrome = [0] * CHECKS
        in_flight = deque()

        for pass_number in range(pass_limit):

            # stop test after the previous pass
            if pass_number > 0:
                examined = self.landed(syndrome, in_flight)
                if not any(examined):
                    return DecodeResult(estimates, examined, pass_number, pass_limit)

            for slot_in_pass in range(self.slots_per_pass):

                # deltas of slot t - 3 land before slot t reads
                while len(in_flight) >= SYNDROME_DELAY:
                    for index, value in in_flight.popleft():
                        syndrome[index] ^= value

                column, symbols = self.slot_symbols(slot_in_pass)
                forward = self.forward[column]
                backward = self.backward[column]
                no_flip = pass_number == 1 and slot_in_pass < NO_FLIP_SLOTS
                deltas = []
                for symbol in symbols:
                    checks = self.check_index[symbol]
                    if pass_number == 0:
                        old = 0
                        new = channel[symbol]
                    else:
                        old = estimates[symbol]
                        new = old
                        read = [syndrome[index] for index in checks]
                        if not no_flip and any(read):
                            candidates = [old ^ backward[row][read[row]] for row in range(ROWS)]
                            new = vote(old, channel[symbol], reliability[symbol], candidates)
                    delta = new ^ old
                    if delta:
                        estimates[symbol] = new
                        for row in range(ROWS):
                            deltas.append((checks[row], forward[row][delta]))
                in_flight.append(deltas)

        return DecodeResult(estimates, self.landed(syndrome, in_flight), pass_limit, pass_limit)

    @staticmethod
    def landed(syndrome, in_flight):
        result = list(syndrome)
        for deltas in in_flight:
            for index, value in deltas:
                result[index] ^= value
        return result
