# ------------------------------------------------------------------
# ldpc_encoder.py
# Systematic LDPC encoder and syndrome
# ------------------------------------------------------------------

from code_table import (CHECKS, COLUMNS, INFO_COLUMNS, INFO_SYMBOLS, ROWS, SIZE, SYMBOLS,
                        load, parity_inverse)
from galois import GF64


def syndrome(table, symbols, columns=range(COLUMNS)):
    checks = [0] * CHECKS
    for column in columns:
        for row in range(ROWS):
            coefficient = GF64.product[table.coefficients[row][column]]
            base = SIZE * row
            for position in range(SIZE):
                value = symbols[SIZE * column + position]
                if value:
                    checks[base + table.check_of(row, column, position)] ^= coefficient[value]
    return checks


class LdpcEncoder:

    def __init__(self, table=None):
        self.table = table or load()
        self.inverse = parity_inverse(self.table)

    def encode(self, information):
        if len(information) != INFO_SYMBOLS:
            raise ValueError("an LDPC codeword takes 768 information symbols")

        # parity solves H_p * parity = H_i * information
        partial = syndrome(self.table, list(information) + [0] * (SYMBOLS - INFO_SYMBOLS),
                           range(INFO_COLUMNS))
        parity = []
        for inverse_row in self.inverse:
            value = 0
            for factor, check in zip(inverse_row, partial):
                if factor and check:
                    value ^= GF64.product[factor][check]
            parity.append(value)
        return list(information) + parity
