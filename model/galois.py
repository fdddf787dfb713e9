# ------------------------------------------------------------------
# galois.py
# GF(64) and GF(256) arithmetic by log tables
# ------------------------------------------------------------------


class GaloisField:

    def __init__(self, bits, polynomial):
        self.bits = bits
        self.size = 1 << bits
        self.order = self.size - 1
        self.polynomial = polynomial

        # power and log tables
        self.exp = [0] * (2 * self.order)
        self.log = [0] * self.size
        value = 1
        for power in range(self.order):
            self.exp[power] = value
            self.log[value] = power
            value <<= 1
            if value & self.size:
                value ^= polynomial
        if value != 1:
            raise ValueError("field polynomial is not primitive")
        for power in range(self.order, 2 * self.order):
            self.exp[power] = self.exp[power - self.order]

        # full product table
        self.product = [[self.multiply_slow(a, b) for b in range(self.size)]
                        for a in range(self.size)]
        self.inverse_table = [0] + [self.exp[(self.order - self.log[a]) % self.order]
                                    for a in range(1, self.size)]

    def multiply_slow(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def multiply(self, a, b):
        return self.product[a][b]

    def inverse(self, a):
        if a == 0:
            raise ZeroDivisionError("inverse of zero")
        return self.inverse_table[a]

    def divide(self, a, b):
        return self.product[a][self.inverse(b)]

    def power(self, a, exponent):
        if a == 0:
            return 0 if exponent else 1
        return self.exp[(self.log[a] * exponent) % self.order]

    def alpha_power(self, exponent):
        return self.exp[exponent % self.order]

    def solve(self, matrix, vector):
        reduced = self.reduce([list(row) + [value] for row, value in zip(matrix, vector)])
        if reduced is None:
            return None
        return [row[-1] for row in reduced]

    def invert(self, matrix):
        size = len(matrix)
        identity = [[int(k == m) for m in range(size)] for k in range(size)]
        reduced = self.reduce([list(row) + unit for row, unit in zip(matrix, identity)])
        if reduced is None:
            return None
        return [row[size:] for row in reduced]

    def reduce(self, rows):
        # Gauss-Jordan on the left square part, None if singular
        size = len(rows)
        rows = [list(row) for row in rows]
        for column in range(size):
            pivot = next((k for k in range(column, size) if rows[k][column]), None)
            if pivot is None:
                return None
            rows[column], rows[pivot] = rows[pivot], rows[column]
            scale = self.inverse(rows[column][column])
            rows[column] = [self.product[scale][value] for value in rows[column]]
            for k in range(size):
                factor = rows[k][column]
                if k != column and factor:
                    rows[k] = [value ^ self.product[factor][lead]
                               for value, lead in zip(rows[k], rows[column])]
        return rows


GF64 = GaloisField(6, 0x43)
GF256 = GaloisField(8, 0x11D)
