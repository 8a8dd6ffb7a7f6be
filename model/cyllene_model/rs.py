from dataclasses import dataclass, field

import numpy as np

from . import gf

N = 250
K = 246
PARITY = 4
T = 2
FULL_N = 255

# generator (x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3), highest degree first
GENERATOR = [1]
for root_power in range(PARITY):
    root = gf.pow_alpha(root_power)
    product = GENERATOR + [0]
    for i, coefficient in enumerate(GENERATOR):
        product[i + 1] ^= gf.mul(coefficient, root)
    GENERATOR = product

# symbol k is the coefficient of x^(249 - k)
DEGREE = np.array([N - 1 - k for k in range(N)])
SYNDROME_WEIGHTS = np.array(
    [[gf.pow_alpha(i * degree) for degree in DEGREE] for i in range(PARITY)],
    dtype=np.uint8,
)


def _parity_of_unit(position):
    remainder = [0] * PARITY
    for k in range(K):
        feedback = (1 if k == position else 0) ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for j in range(PARITY):
                remainder[j] ^= gf.mul(feedback, GENERATOR[j + 1])
    return remainder


# parity is linear in the data: the contribution of value v at data symbol k
_UNIT_PARITY = [_parity_of_unit(k) for k in range(K)]
PARITY_TABLE = np.zeros((K, 256), dtype=np.uint32)
for _k in range(K):
    for _v in range(256):
        _packed = 0
        for _g in _UNIT_PARITY[_k]:
            _packed = (_packed << 8) | gf.mul(_v, _g)
        PARITY_TABLE[_k, _v] = _packed
_PARITY_ROWS = [[int(x) for x in PARITY_TABLE[k]] for k in range(K)]


def parity(data):
    if len(data) != K:
        raise ValueError("a codeword carries exactly 246 data symbols")
    packed = 0
    for k, value in enumerate(data):
        packed ^= _PARITY_ROWS[k][value]
    return [(packed >> 24) & 0xFF, (packed >> 16) & 0xFF, (packed >> 8) & 0xFF, packed & 0xFF]


def encode(data):
    return list(data) + parity(data)


def encode_lfsr(data):
    remainder = [0] * PARITY
    for value in data:
        feedback = value ^ remainder[0]
        remainder = remainder[1:] + [0]
        for j in range(PARITY):
            remainder[j] ^= gf.mul(feedback, GENERATOR[j + 1])
    return list(data) + remainder


def syndromes(received):
    symbols = np.asarray(received, dtype=np.uint8)
    products = gf.MUL_TABLE[symbols[np.newaxis, :], SYNDROME_WEIGHTS]
    return [int(s) for s in np.bitwise_xor.reduce(products, axis=1)]


def syndromes_batch(received):
    symbols = np.asarray(received, dtype=np.uint8)
    result = np.zeros((symbols.shape[0], PARITY), dtype=np.uint8)
    for i in range(PARITY):
        products = gf.MUL_TABLE[symbols, SYNDROME_WEIGHTS[i][np.newaxis, :]]
        result[:, i] = np.bitwise_xor.reduce(products, axis=1)
    return result


CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


@dataclass
class DecodeResult:
    status: str
    symbols: list
    syndromes: list
    positions: list = field(default_factory=list)
    values: list = field(default_factory=list)

    @property
    def uncorrectable(self):
        return self.status == UNCORRECTABLE

    @property
    def corrected(self):
        return self.status == CORRECTED


def _position_of(locator):
    degree = gf.LOG[locator]
    if degree >= N:
        return None
    return N - 1 - degree


def solve(s):
    # returns (status, positions, values) for the syndromes s0..s3
    s0, s1, s2, s3 = s
    if not (s0 or s1 or s2 or s3):
        return CLEAN, [], []

    determinant = gf.mul(s1, s1) ^ gf.mul(s0, s2)
    if determinant == 0:
        # one error: s1 = y x, s2 = y x^2, s3 = y x^3
        if s0 == 0 or s1 == 0:
            return UNCORRECTABLE, [], []
        locator = gf.div(s1, s0)
        if gf.mul(s1, locator) != s2 or gf.mul(s2, locator) != s3:
            return UNCORRECTABLE, [], []
        position = _position_of(locator)
        if position is None:
            return UNCORRECTABLE, [], []
        return CORRECTED, [position], [s0]

    # two errors: x^2 + sigma1 x + sigma2 has the locators as roots
    sigma1 = gf.div(gf.mul(s1, s2) ^ gf.mul(s0, s3), determinant)
    sigma2 = gf.div(gf.mul(s1, s3) ^ gf.mul(s2, s2), determinant)
    if sigma1 == 0 or sigma2 == 0:
        return UNCORRECTABLE, [], []
    c = gf.div(sigma2, gf.mul(sigma1, sigma1))
    z = gf.HALF_TRACE_ROOT[c]
    if z is None:
        return UNCORRECTABLE, [], []
    locator1 = gf.mul(sigma1, z)
    locator2 = gf.mul(sigma1, z ^ 1)
    position1 = _position_of(locator1)
    position2 = _position_of(locator2)
    if position1 is None or position2 is None:
        return UNCORRECTABLE, [], []
    value1 = gf.div(s1 ^ gf.mul(s0, locator2), locator1 ^ locator2)
    value2 = s0 ^ value1
    pairs = sorted([(position1, value1), (position2, value2)])
    return CORRECTED, [p for p, _ in pairs], [v for _, v in pairs]


def decode(received, s=None):
    symbols = list(received)
    if len(symbols) != N:
        raise ValueError("a codeword has exactly 250 symbols")
    if s is None:
        s = syndromes(symbols)
    status, positions, values = solve(s)
    if status == CORRECTED:
        for position, value in zip(positions, values):
            symbols[position] ^= value
    return DecodeResult(status, symbols, list(s), positions, values)


def decode_batch(received):
    block = np.asarray(received, dtype=np.uint8)
    all_syndromes = syndromes_batch(block)
    results = []
    for row, s in zip(block, all_syndromes):
        results.append(decode(row.tolist(), [int(x) for x in s]))
    return results


def chien_positions(sigma1, sigma2):
    # exhaustive root search over the 250 positions, as the hardware does it
    roots = []
    for position in range(N):
        x = gf.pow_alpha(N - 1 - position)
        if gf.mul(x, x) ^ gf.mul(sigma1, x) ^ sigma2 == 0:
            roots.append(position)
    return roots
