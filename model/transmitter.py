# ------------------------------------------------------------------
# transmitter.py
# Sector encoder for test inputs
# ------------------------------------------------------------------

import reed_solomon
from ldpc_encoder import LdpcEncoder
from sector import DATA_BYTES, RS_CODEWORDS, SECTOR_BYTES, byte_index, sector_symbols

_encoder = None


def ldpc_encoder():
    global _encoder
    if _encoder is None:
        _encoder = LdpcEncoder()
    return _encoder


def rs_encode_sector(data):
    if len(data) != DATA_BYTES:
        raise ValueError("a sector takes 4096 data bytes")
    result = [0] * SECTOR_BYTES
    for codeword in range(RS_CODEWORDS):
        message = [data[byte_index(codeword, position)] for position in range(reed_solomon.DATA_LENGTH)]
        for position, value in enumerate(reed_solomon.encode(message)):
            result[byte_index(codeword, position)] = value
    return result


def ldpc_encode_sector(sector_data):
    encoder = ldpc_encoder()
    return [encoder.encode(symbols) for symbols in sector_symbols(sector_data)]


def encode_sector(data):
    return ldpc_encode_sector(rs_encode_sector(data))
