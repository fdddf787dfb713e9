# ------------------------------------------------------------------
# reed_solomon.py
# RS(36,32) encoder, syndromes and errors-and-erasures decoder
# ------------------------------------------------------------------

from galois import GF256

LENGTH        = 36
DATA_LENGTH   = 32
PARITY_LENGTH = LENGTH - DATA_LENGTH
LIST_LENGTH   = 4

multiply = GF256.multiply


def locator(position):
    return GF256.alpha_power(LENGTH - 1 - position)


LOCATORS = [locator(position) for position in range(LENGTH)]
POSITION_OF = {value: position for position, value in enumerate(LOCATORS)}


def generator_polynomial():
    # (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), highest power first
    polynomial = [1]
    for power in range(PARITY_LENGTH):
        root = GF256.alpha_power(power)
        shifted = polynomial + [0]
        for k in range(len(polynomial)):
            shifted[k + 1] ^= multiply(polynomial[k], root)
        polynomial = shifted
    return polynomial


GENERATOR = generator_polynomial()


def encode(data):
    if len(data) != DATA_LENGTH:
        raise ValueError("an RS codeword takes 32 data bytes")

    # remainder of data(x) * x^4 by the generator
    remainder = [0] * PARITY_LENGTH
    for value in data:
        feedback = value ^ remainder[0]
        remainder = remainder[1:] + [0]
        for k in range(PARITY_LENGTH):
            remainder[k] ^= multiply(feedback, GENERATOR[k + 1])
    return list(data) + remainder


def syndromes(codeword):
    # Horner's rule in position order
    result = []
    for power in range(PARITY_LENGTH):
        root = GF256.alpha_power(power)
        value = 0
        for byte in codeword:
            value = multiply(value, root) ^ byte
        result.append(value)
    return result


class ErasureList:

    def __init__(self):
        self.positions = []
        self.overflow = False

    def add(self, position):
        if len(self.positions) < LIST_LENGTH:
            self.positions.append(position)
        else:
            self.overflow = True


# ------------------------------------------------------------------
# Errors-and-erasures decoding, 2e + f <= 4
# ------------------------------------------------------------------

def modified_syndromes(syndrome, erasures):
    # Erasure locator polynomial, lowest power first
    gamma = [1]
    for position in erasures:
        root = LOCATORS[position]
        product = [0] * (len(gamma) + 1)
        for k, coefficient in enumerate(gamma):
            product[k] ^= multiply(coefficient, root)
            product[k + 1] ^= coefficient
        gamma = product
    count = PARITY_LENGTH - len(erasures)
    result = []
    for m in range(count):
        value = 0
        for k, coefficient in enumerate(gamma):
            value ^= multiply(coefficient, syndrome[m + k])
        result.append(value)
    return result


def one_error(values):
    if len(values) < 2 or values[0] == 0:
        return None
    root = GF256.divide(values[1], values[0])
    if any(multiply(root, values[m]) != values[m + 1] for m in range(len(values) - 1)):
        return None
    return POSITION_OF.get(root)


def two_errors(syndrome):
    # Peterson: S2 + s1 S1 + s2 S0 = 0 and S3 + s1 S2 + s2 S1 = 0
    sigma = GF256.solve([[syndrome[1], syndrome[0]], [syndrome[2], syndrome[1]]],
                        [syndrome[2], syndrome[3]])
    if sigma is None:
        return None
    roots = [position for position, root in enumerate(LOCATORS)
             if multiply(root, root) ^ multiply(sigma[0], root) ^ sigma[1] == 0]
    if len(roots) != 2:
        return None
    return roots


def error_values(syndrome, positions):
    count = len(positions)
    if count == 0:
        return []
    matrix = [[GF256.power(LOCATORS[position], m) for position in positions] for m in range(count)]
    return GF256.solve(matrix, syndrome[:count])


def matches(syndrome, pattern):
    for m in range(PARITY_LENGTH):
        value = 0
        for position, error in pattern.items():
            value ^= multiply(error, GF256.power(LOCATORS[position], m))
        if value != syndrome[m]:
            return False
    return True


def decode(syndrome, erasures=()):
    # Pattern as {position: value}, None when uncorrectable
    erasures = sorted(set(erasures))
    if len(erasures) > LIST_LENGTH:
        return None
    if not any(syndrome):
        return {}

    modified = modified_syndromes(syndrome, erasures)
    if not any(modified):
        errors = []
    else:
        errors = None
        if len(modified) >= 2:
            position = one_error(modified)
            if position is not None and position not in erasures:
                errors = [position]
        if errors is None and not erasures:
            errors = two_errors(syndrome)
        if errors is None:
            return None

    positions = erasures + errors
    values = error_values(syndrome, positions)
    if values is None:
        return None
    pattern = dict(zip(positions, values))
    if any(pattern[position] == 0 for position in errors) or not matches(syndrome, pattern):
        return None
    return pattern
