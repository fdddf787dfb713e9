# ------------------------------------------------------------------
# sector.py
# Sector byte format and suspect bytes
# ------------------------------------------------------------------

from code_table import INFO_SYMBOLS, ROWS, SIZE, load

CODEWORDS          = 8
SYMBOL_BITS        = 6
BYTES_PER_CODEWORD = INFO_SYMBOLS * SYMBOL_BITS // 8
SECTOR_BYTES       = CODEWORDS * BYTES_PER_CODEWORD
DATA_BYTES         = 4096
RS_CODEWORDS       = 128
RS_LENGTH          = SECTOR_BYTES // RS_CODEWORDS


def symbols_to_bytes(symbols):
    # One codeword's 768 information symbols to its 576 bytes
    stream = 0
    for index, symbol in enumerate(symbols):
        stream |= symbol << (SYMBOL_BITS * index)
    return list(stream.to_bytes(BYTES_PER_CODEWORD, "little"))


def bytes_to_symbols(data):
    stream = int.from_bytes(bytes(data), "little")
    mask = (1 << SYMBOL_BITS) - 1
    return [(stream >> (SYMBOL_BITS * index)) & mask for index in range(INFO_SYMBOLS)]


def sector_bytes(codeword_symbols):
    result = []
    for symbols in codeword_symbols:
        result += symbols_to_bytes(symbols[:INFO_SYMBOLS])
    return result


def sector_symbols(data):
    return [bytes_to_symbols(data[BYTES_PER_CODEWORD * n:BYTES_PER_CODEWORD * (n + 1)])
            for n in range(CODEWORDS)]


def rs_location(byte_index):
    # Byte k is position k div 128 of RS codeword k mod 128
    return byte_index % RS_CODEWORDS, byte_index // RS_CODEWORDS


def byte_index(rs_codeword, position):
    return rs_codeword + RS_CODEWORDS * position


def suspect_symbols(flags, table=None):
    table = table or load()
    suspect = []
    for symbol in range(INFO_SYMBOLS):
        column, position = divmod(symbol, SIZE)
        suspect.append(any(flags[SIZE * row + table.check_of(row, column, position)]
                           for row in range(ROWS)))
    return suspect


def suspect_bytes(codeword_flags, table=None):
    # Byte suspect when any of its bits comes from a suspect symbol
    result = []
    for flags in codeword_flags:
        symbols = suspect_symbols(flags, table)
        for local in range(BYTES_PER_CODEWORD):
            first = (8 * local) // SYMBOL_BITS
            last = (8 * local + 7) // SYMBOL_BITS
            result.append(any(symbols[first:last + 1]))
    return result
