# ------------------------------------------------------------------
# test_model.py
# Self-test of the reference model and cases
# ------------------------------------------------------------------

import itertools
import pathlib
import random
import sys
import tempfile
import time

import code_table
import gen_cases
import reed_solomon
import register_map
import sector
from code_table import CHECKS, COLUMNS, INFO_SYMBOLS, ROWS, SIZE, SYMBOLS, load
from fec_model import FecModel
from galois import GF64, GF256
from ldpc_decoder import LdpcDecoder
from ldpc_encoder import LdpcEncoder, syndrome
from read_channel import BEATS_PER_SECTOR, Beat, codeword_beats, frame
from transmitter import encode_sector

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def random_codeword(generator, encoder):
    return encoder.encode([generator.randrange(64) for _ in range(INFO_SYMBOLS)])


# ------------------------------------------------------------------
# Arithmetic and code table
# ------------------------------------------------------------------

@test
def galois_fields():
    for field, polynomial in ((GF64, 0x43), (GF256, 0x11D)):
        assert len(set(field.exp[:field.order])) == field.order
        for a in range(1, field.size):
            assert field.multiply(a, field.inverse(a)) == 1
        for a, b in ((3, 5), (field.order, 2), (7, field.order)):
            product = 0
            for bit in range(field.bits):
                if b >> bit & 1:
                    product ^= a << bit
            for bit in range(2 * field.bits - 2, field.bits - 1, -1):
                if product >> bit & 1:
                    product ^= polynomial << (bit - field.bits)
            assert field.multiply(a, b) == product
    assert GF256.alpha_power(1) == 0x02


@test
def code_table_proofs():
    table = load()
    assert code_table.table_faults(table) == []

    # forced 4-cycle in rows 0 and 2, columns 3 and 9
    shifts = [list(row) for row in table.shifts]
    shifts[2][9] = (shifts[2][3] - shifts[0][3] + shifts[0][9]) % SIZE
    faults = code_table.table_faults(code_table.CodeTable(shifts, table.coefficients))
    assert any("4-cycle in rows 0, 2 and columns 3, 9" in fault for fault in faults), faults

    # row 2 of the parity part a multiple of row 0
    shifts = [list(row) for row in table.shifts]
    coefficients = [list(row) for row in table.coefficients]
    for column in range(24, COLUMNS):
        shifts[2][column] = shifts[0][column]
        coefficients[2][column] = GF64.multiply(coefficients[0][column], 5)
    faults = code_table.table_faults(code_table.CodeTable(shifts, coefficients))
    assert any("singular" in fault for fault in faults), faults


@test
def generated_files_current():
    table = load()
    assert code_table.PACKAGE_PATH.read_text() == code_table.package_text(table)
    assert code_table.DOCUMENT_PATH.read_text() == code_table.document_text(table)
    parsed = code_table.parse_package(code_table.PACKAGE_PATH.read_text())
    assert parsed.shifts == table.shifts and parsed.coefficients == table.coefficients
    assert parsed.inverses == table.inverses


# ------------------------------------------------------------------
# LDPC encoder and decoder
# ------------------------------------------------------------------

@test
def encoder_codewords():
    generator = random.Random(11)
    encoder = LdpcEncoder()
    for _ in range(5):
        information = [generator.randrange(64) for _ in range(INFO_SYMBOLS)]
        codeword = encoder.encode(information)
        assert codeword[:INFO_SYMBOLS] == information
        assert not any(syndrome(encoder.table, codeword))


class SlotReference:
    # Second decoder from the slot rules, keeping every slot's delta

    def __init__(self, lanes):
        self.table = load()
        self.lanes = lanes

    def decode(self, channel, reliability, pass_limit):
        table = self.table
        per_pass = COLUMNS * SIZE // self.lanes
        estimates = [0] * SYMBOLS
        deltas = []

        def read(slot):
            value = [0] * CHECKS
            for earlier in deltas[:max(0, slot - 2)]:
                value = [a ^ b for a, b in zip(value, earlier)]
            return value

        passes = pass_limit
        for slot in range(per_pass * pass_limit):
            pass_number, slot_in_pass = divmod(slot, per_pass)
            if pass_number >= 1 and slot_in_pass == 0:
                examined = read(slot + 2)
                if not any(examined):
                    passes = pass_number
                    break
            snapshot = read(slot)
            column = slot_in_pass * self.lanes // SIZE
            first = slot_in_pass * self.lanes % SIZE
            delta = [0] * CHECKS
            for position in range(first, first + self.lanes):
                symbol = SIZE * column + position
                checks = [SIZE * r + table.check_of(r, column, position) for r in range(ROWS)]
                x = estimates[symbol] if pass_number else 0
                y = channel[symbol]
                if pass_number == 0:
                    new = y
                elif pass_number == 1 and slot_in_pass < 2:
                    new = x
                else:
                    candidates = [x ^ GF64.multiply(table.inverses[r][column], snapshot[checks[r]])
                                  for r in range(ROWS)]

                    def points(value):
                        return 2 * candidates.count(value) + (reliability[symbol] if value == y else 0)
                    options = candidates + [y]
                    top = max(points(value) for value in options)
                    best = next(value for value in options if points(value) == top)
                    new = best if top > points(x) else x
                estimates[symbol] = new
                for r in range(ROWS):
                    delta[checks[r]] ^= GF64.multiply(table.coefficients[r][column], new ^ x)
            deltas.append(delta)
        final = read(len(deltas) + 2)
        return estimates, final, passes


def noisy(generator, codeword, count, reliabilities=(0, 1, 2, 3)):
    hard = list(codeword)
    reliability = [generator.choice((1, 2, 3)) for _ in range(SYMBOLS)]
    for symbol in generator.sample(range(SYMBOLS), count):
        hard[symbol] ^= generator.randrange(1, 64)
        reliability[symbol] = generator.choice(reliabilities)
    return hard, reliability


@test
def decoder_matches_slot_reference():
    generator = random.Random(12)
    for lanes in (32, 16):
        decoder = LdpcDecoder(lanes=lanes)
        reference = SlotReference(lanes)
        for count, limit in ((0, 16), (3, 16), (12, 16), (25, 6), (40, 3), (18, 1)):
            hard, reliability = noisy(generator, [0] * SYMBOLS, count)
            result = decoder.decode(hard, reliability, limit)
            estimates, final, passes = reference.decode(hard, reliability, limit)
            assert result.estimates == estimates, (lanes, count, limit)
            assert result.checks == final and result.passes == passes, (lanes, count, limit)


@test
def decoder_round_trips():
    generator = random.Random(13)
    encoder = LdpcEncoder()
    for lanes in (32, 16):
        decoder = LdpcDecoder(lanes=lanes)
        for count in (0, 1, 4, 8):
            for _ in range(3):
                codeword = random_codeword(generator, encoder)
                hard, reliability = noisy(generator, codeword, count)
                result = decoder.decode(hard, reliability)
                assert result.estimates == codeword, (lanes, count)
                assert not result.failed and not any(result.flags)
                if count == 0:
                    assert result.passes == 1


@test
def single_errors_every_column():
    # Columns 0 and 1 wait for pass 2 through the no-flip slots
    generator = random.Random(14)
    encoder = LdpcEncoder()
    codeword = random_codeword(generator, encoder)
    for lanes in (32, 16):
        decoder = LdpcDecoder(lanes=lanes)
        for column in range(COLUMNS):
            for reliability_of_error in (0, 3):
                hard = list(codeword)
                reliability = [3] * SYMBOLS
                symbol = SIZE * column + generator.randrange(SIZE)
                hard[symbol] ^= generator.randrange(1, 64)
                reliability[symbol] = reliability_of_error
                result = decoder.decode(hard, reliability)
                assert result.estimates == codeword and not any(result.flags)
                expected = 3 if column < 2 and lanes == 32 else 2
                if lanes == 16 and column == 0:
                    expected = 3
                assert result.passes == expected, (lanes, column, result.passes)


@test
def stuck_set_fails_at_limit():
    generator = random.Random(15)
    decoder = LdpcDecoder()
    triangle = gen_cases.triangles()[100]
    hard = [0] * SYMBOLS
    reliability = [3] * SYMBOLS
    for symbol in triangle:
        hard[symbol] = generator.randrange(1, 64)
    for limit in (16, 5):
        result = decoder.decode(hard, reliability, limit)
        assert result.failed and result.passes == limit and result.at_limit
        assert [s for s in range(SYMBOLS) if result.estimates[s]] == list(triangle)
        suspect = sector.suspect_symbols(result.flags)
        assert all(suspect[symbol] for symbol in triangle)


# ------------------------------------------------------------------
# Sector format and RS
# ------------------------------------------------------------------

@test
def sector_format():
    generator = random.Random(16)
    data = [generator.randrange(256) for _ in range(sector.SECTOR_BYTES)]
    symbols = sector.sector_symbols(data)
    assert sector.sector_bytes(symbols) == data

    # bit b of symbol s is stream bit 6s + b
    one = [0] * INFO_SYMBOLS
    one[5] = 0b100000
    packed = sector.symbols_to_bytes(one)
    assert packed[4] == 0b1000 and sum(packed) == 8
    assert sector.rs_location(4095) == (127, 31) and sector.byte_index(3, 35) == 4483


@test
def rs_encoder():
    generator = random.Random(17)
    for _ in range(20):
        codeword = reed_solomon.encode([generator.randrange(256) for _ in range(32)])
        assert reed_solomon.syndromes(codeword) == [0, 0, 0, 0]

    # S_m = R(alpha^m) with position p at x^(35 - p)
    received = [0] * 36
    received[7] = 0x5A
    for m in range(4):
        assert reed_solomon.syndromes(received)[m] == GF256.multiply(0x5A, GF256.power(GF256.alpha_power(m), 28))


def brute_force(syndrome, erasures):
    # The definition: every pattern with 2e + f <= 4, found by enumeration
    found = []
    others = [p for p in range(36) if p not in erasures]
    for errors in range((4 - len(erasures)) // 2 + 1):
        for chosen in itertools.combinations(others, errors):
            positions = list(erasures) + list(chosen)
            if not positions:
                if not any(syndrome):
                    found.append({})
                continue
            values = reed_solomon.error_values(syndrome, positions)
            if values is None:
                continue
            pattern = dict(zip(positions, values))
            if all(pattern[p] for p in chosen) and reed_solomon.matches(syndrome, pattern):
                found.append(pattern)
    return found


def random_received(generator, erasures, errors):
    codeword = reed_solomon.encode([generator.randrange(256) for _ in range(32)])
    received = list(codeword)
    positions = generator.sample(range(36), erasures + errors)
    for position in positions[:erasures]:
        received[position] ^= generator.randrange(256)
    for position in positions[erasures:]:
        received[position] ^= generator.randrange(1, 256)
    return codeword, received, sorted(positions[:erasures])


@test
def rs_correctable_classes():
    generator = random.Random(18)
    for erasures in range(5):
        for errors in range((4 - erasures) // 2 + 1):
            for _ in range(40):
                codeword, received, listed = random_received(generator, erasures, errors)
                pattern = reed_solomon.decode(reed_solomon.syndromes(received), listed)
                assert pattern is not None, (erasures, errors)
                corrected = list(received)
                for position, value in pattern.items():
                    corrected[position] ^= value
                assert corrected == codeword, (erasures, errors)


@test
def rs_beyond_bound():
    generator = random.Random(19)
    miscorrected = 0
    for erasures, errors, guaranteed in ((1, 2, True), (3, 1, True), (0, 3, False), (2, 2, False),
                                         (4, 1, False)):
        for _ in range(60 if guaranteed else 25):
            codeword, received, listed = random_received(generator, erasures, errors)
            syndrome = reed_solomon.syndromes(received)
            pattern = reed_solomon.decode(syndrome, listed)
            if guaranteed:
                assert pattern is None, (erasures, errors)
            definition = brute_force(syndrome, listed)
            assert len(definition) <= 1
            assert pattern == (definition[0] if definition else None), (erasures, errors)
            miscorrected += pattern is not None
    print(f"    beyond the bound, unguaranteed classes: {miscorrected} decoded to another codeword")


@test
def rs_matches_definition():
    generator = random.Random(20)
    for _ in range(150):
        erasures = generator.randrange(5)
        errors = generator.randrange(4)
        codeword, received, listed = random_received(generator, erasures, errors)
        syndrome = reed_solomon.syndromes(received)
        definition = brute_force(syndrome, listed)
        assert len(definition) <= 1
        assert reed_solomon.decode(syndrome, listed) == (definition[0] if definition else None)


@test
def erasure_list_overflow():
    erasures = reed_solomon.ErasureList()
    for position in (2, 9, 17, 30):
        erasures.add(position)
    assert erasures.positions == [2, 9, 17, 30] and not erasures.overflow
    erasures.add(33)
    assert erasures.positions == [2, 9, 17, 30] and erasures.overflow


# ------------------------------------------------------------------
# Framing, stream and counters
# ------------------------------------------------------------------

def sector_words(generator):
    data = [generator.randrange(256) for _ in range(sector.DATA_BYTES)]
    words = []
    for codeword in encode_sector(data):
        words += codeword_beats(codeword, [3] * SYMBOLS)
    return data, words


@test
def framing_rules():
    generator = random.Random(21)
    _, words = sector_words(generator)
    short = [Beat(w, i == 99, 1) for i, w in enumerate(words[:100])]
    normal = [Beat(w, i == BEATS_PER_SECTOR - 1, 2 if i == 0 else 3) for i, w in enumerate(words)]
    long = [Beat(w, False, 0) for w in words] + [Beat(1, False, 0), Beat(2, True, 0)]
    sectors = frame(short + long + normal + normal[:10])
    assert len(sectors) == 3
    assert sectors[0].framing_error and sectors[0].data[:100] == words[:100]
    assert sectors[0].data[100:] == [0] * (BEATS_PER_SECTOR - 100) and sectors[0].pickup == 1
    assert sectors[1].framing_error and sectors[1].data == words
    assert not sectors[2].framing_error and sectors[2].data == words and sectors[2].pickup == 2


@test
def model_stream_and_counters():
    generator = random.Random(22)
    data, words = sector_words(generator)
    beats = [Beat(w, i == BEATS_PER_SECTOR - 1, 2) for i, w in enumerate(words)]
    model = FecModel(pass_limit=0)
    assert model.pass_limit == 1
    model = FecModel(pass_limit=40)
    results, stream = model.run(beats + beats)
    assert model.pass_limit == 16 and len(stream) == 1024
    assert [beat.last for beat in stream].count(True) == 2 and stream[511].last
    assert all(beat.pickup == 2 and beat.user == 0 for beat in stream)
    payload = b"".join(beat.data.to_bytes(8, "little") for beat in stream[:512])
    assert list(payload) == data
    assert stream[0].word() == (2 << 64) | stream[0].data
    assert stream[511].word() >> 68 == 1
    assert model.counter_values() == [16, 0, 16, 0, 0, 2, 0]


@test
def sector_round_trips():
    generator = random.Random(23)
    for lanes in (32, 16):
        plans = []
        for pickup in (0, 3):
            plan = gen_cases.SectorPlan(generator, pickup)
            for codeword in plan.codewords:
                gen_cases.add_random_errors(generator, codeword, generator.randrange(0, 6))
            plans.append(plan)
        model = FecModel(lanes=lanes)
        results, stream = model.run([beat for plan in plans for beat in plan.beats()])
        assert [result.data for result in results] == [plan.data for plan in plans]
        assert [beat.pickup for beat in stream[::512]] == [0, 3]
        assert model.counters["CODEWORDS_FAIL"] == 0 and model.counters["RS_FAIL"] == 0


@test
def cases_reproduce():
    committed = gen_cases.CASES_DIRECTORY
    with tempfile.TemporaryDirectory() as folder:
        fresh = pathlib.Path(folder)
        for name, function in gen_cases.CASES.items():
            function(fresh)
        names = sorted(path.name for path in fresh.iterdir())
        assert names == sorted(path.name for path in committed.glob("*.hex")), "case files differ"
        for name in names:
            assert (fresh / name).read_bytes() == (committed / name).read_bytes(), name
    size = sum(path.stat().st_size for path in committed.iterdir())
    assert size < 1_000_000, size


# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------

@test
def test_register_map():
    registers = register_map.RegisterMap()
    assert registers.read(register_map.ADDRESS_REVISION) == 0x00010200
    assert register_map.RegisterMap(metal=1).read(register_map.ADDRESS_REVISION) == 0x00010201
    assert registers.write(register_map.ADDRESS_REVISION, 0xFFFFFFFF) == 0x00010200
    assert registers.read(register_map.ADDRESS_REVISION) == 0x00010200
    assert registers.read(register_map.ADDRESS_ID) == 0x44464543
    assert registers.write(register_map.ADDRESS_CONTROL, 0) == 0x00000010
    assert registers.read(register_map.ADDRESS_CONTROL) == 0x00000001
    mapped = {0x00, 0x01, 0x03}
    for address in range(256):
        if address not in mapped:
            assert registers.read(address) == 0, hex(address)


def main():
    failures = 0
    for function in TESTS:
        start = time.time()
        try:
            function()
            status = "ok"
        except Exception as error:
            failures += 1
            status = f"FAIL {type(error).__name__}: {error}"
        print(f"{function.__name__:<32} {time.time() - start:6.2f} s  {status}")
    print(f"{len(TESTS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
