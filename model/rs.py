"""RS(255,239) over GF(2^8), field polynomial 0x11D, generator roots a^0 to a^15."""

FIELD_POLYNOMIAL = 0x11D
PARITY_BYTES = 16
CODEWORD_BYTES = 255
MESSAGE_BYTES = CODEWORD_BYTES - PARITY_BYTES

# log and antilog tables
EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = EXP[_power + 255] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def _generator():
    # coefficients highest degree first, leading 1 included
    polynomial = [1]
    for root in range(PARITY_BYTES):
        factor = EXP[root]
        polynomial = [high ^ multiply(low, factor)
                      for high, low in zip(polynomial + [0], [0] + polynomial)]
    return polynomial


GENERATOR = _generator()


def parity(message):
    """Remainder of message(x) * x^16 divided by g(x), highest degree first."""
    remainder = [0] * PARITY_BYTES
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(PARITY_BYTES):
                remainder[index] ^= multiply(feedback, GENERATOR[index + 1])
    return bytes(remainder)


def encode(message):
    if len(message) != MESSAGE_BYTES:
        raise ValueError(f"message must be {MESSAGE_BYTES} bytes, got {len(message)}")
    return bytes(message) + parity(message)


def syndromes(codeword):
    """Codeword evaluated at a^0 to a^15; all zero for a valid codeword."""
    values = []
    for root in range(PARITY_BYTES):
        value = 0
        for symbol in codeword:
            value = multiply(value, EXP[root]) ^ symbol
        values.append(value)
    return values


def is_codeword(codeword):
    return len(codeword) == CODEWORD_BYTES and not any(syndromes(codeword))
