import numpy as np

FIELD_POLY = 0x11D
ALPHA = 0x02

EXP = [0] * 512
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLY
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def inv(a):
    return div(1, a)


def pow_alpha(power):
    return EXP[power % 255]


def mul_slow(a, b):
    # shift-and-add product, kept independent of the tables for the tests
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLY
    return product


MUL_TABLE = np.zeros((256, 256), dtype=np.uint8)
for a in range(1, 256):
    for b in range(1, 256):
        MUL_TABLE[a, b] = EXP[LOG[a] + LOG[b]]

# the roots of z^2 + z = c, used to solve the two-error locator
HALF_TRACE_ROOT = [None] * 256
for z in range(256):
    c = mul(z, z) ^ z
    if HALF_TRACE_ROOT[c] is None:
        HALF_TRACE_ROOT[c] = z
