import random

import numpy as np
import pytest

from cyllene_model import gf, rs


def poly_mod(dividend, divisor):
    # long division over GF(2^8) with the shift-and-add product, highest degree first
    remainder = list(dividend)
    for i in range(len(remainder) - len(divisor) + 1):
        factor = remainder[i]
        if factor:
            for j, coefficient in enumerate(divisor):
                remainder[i + j] ^= gf.mul_slow(factor, coefficient)
    return remainder[-(len(divisor) - 1):]


def reference_generator():
    generator = [1]
    root = 1
    for _ in range(4):
        generator = [a ^ gf.mul_slow(b, root) for a, b in zip(generator + [0], [0] + generator)]
        root = gf.mul_slow(root, 2)
    return generator


def evaluate(polynomial, x):
    value = 0
    for coefficient in polynomial:
        value = gf.mul_slow(value, x) ^ coefficient
    return value


def test_field_tables_match_shift_and_add():
    for a in range(256):
        for b in range(0, 256, 3):
            assert gf.mul(a, b) == gf.mul_slow(a, b)
    assert len(set(gf.EXP[:255])) == 255


def test_field_and_generator_known_values():
    # alpha^8 = x^4 + x^3 + x^2 + 1 for the field polynomial 0x11D
    assert gf.EXP[8] == 0x1D
    assert rs.GENERATOR == [1, 15, 54, 120, 64]


def test_generator_has_roots_alpha0_to_alpha3():
    assert rs.GENERATOR == reference_generator()
    for power in range(4):
        assert evaluate(rs.GENERATOR, gf.pow_alpha(power)) == 0


def test_encoder_against_polynomial_division():
    rng = random.Random(1)
    generator = reference_generator()
    for _ in range(200):
        data = [rng.randrange(256) for _ in range(rs.K)]
        expected = poly_mod(data + [0] * 4, generator)
        assert rs.encode(data)[rs.K:] == expected
        assert rs.encode_lfsr(data)[rs.K:] == expected


def test_codewords_have_zero_syndromes():
    rng = random.Random(2)
    for _ in range(50):
        codeword = rs.encode([rng.randrange(256) for _ in range(rs.K)])
        assert rs.syndromes(codeword) == [0, 0, 0, 0]
        assert rs.decode(codeword).status == rs.CLEAN


def decode_all(received, original):
    results = rs.decode_batch(received)
    return results, [r.symbols == original for r in results]


def test_every_single_symbol_error_is_corrected():
    # all 250 positions x all 255 values: 63,750 decodes
    codeword = rs.encode([random.Random(3).randrange(256) for _ in range(rs.K)])
    block = np.tile(np.array(codeword, dtype=np.uint8), (rs.N * 255, 1))
    positions = np.repeat(np.arange(rs.N), 255)
    values = np.tile(np.arange(1, 256, dtype=np.uint8), rs.N)
    block[np.arange(block.shape[0]), positions] ^= values
    syndromes = rs.syndromes_batch(block)
    for row in range(block.shape[0]):
        status, found, errors = rs.solve([int(s) for s in syndromes[row]])
        assert status == rs.CORRECTED
        assert found == [positions[row]] and errors == [values[row]]


def test_every_position_pair_is_corrected():
    # each of the 31,125 position pairs once, with random nonzero values
    rng = np.random.default_rng(4)
    codeword = rs.encode([int(x) for x in rng.integers(0, 256, rs.K)])
    first, second = np.triu_indices(rs.N, k=1)
    block = np.tile(np.array(codeword, dtype=np.uint8), (first.size, 1))
    rows = np.arange(first.size)
    block[rows, first] ^= rng.integers(1, 256, first.size, dtype=np.uint8)
    block[rows, second] ^= rng.integers(1, 256, first.size, dtype=np.uint8)
    syndromes = rs.syndromes_batch(block)
    for row in rows:
        status, found, errors = rs.solve([int(s) for s in syndromes[row]])
        assert status == rs.CORRECTED
        assert found == [first[row], second[row]]
        corrected = block[row].copy()
        corrected[found] ^= np.array(errors, dtype=np.uint8)
        assert corrected.tolist() == codeword


def berlekamp_massey_decode(received):
    # independent decoder: Berlekamp-Massey, full Chien search, Forney
    s = [evaluate(received, gf.pow_alpha(i)) for i in range(4)]
    if not any(s):
        return "clean", list(received)
    locator, previous, length, shift, last = [1], [1], 0, 1, 1
    for n in range(4):
        discrepancy = s[n]
        for i in range(1, length + 1):
            discrepancy ^= gf.mul_slow(locator[i], s[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        factor = gf.div(discrepancy, last)
        update = [0] * shift + [gf.mul_slow(factor, c) for c in previous]
        width = max(len(locator), len(update))
        new = [(locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0) for i in range(width)]
        if 2 * length <= n:
            previous, length, last, shift = locator, n + 1 - length, discrepancy, 1
        else:
            shift += 1
        locator = new
    locator = locator[:length + 1]
    if length > 2:
        return "uncorrectable", list(received)
    roots = []
    for degree in range(255):
        x_inverse = gf.pow_alpha(-degree)
        if evaluate(list(reversed(locator)), x_inverse) == 0:
            roots.append(degree)
    if len(roots) != length or any(d >= rs.N for d in roots):
        return "uncorrectable", list(received)
    evaluator = [0] * 2
    for i in range(2):
        for j in range(i + 1):
            if j < len(locator):
                evaluator[i] ^= gf.mul_slow(locator[j], s[i - j])
    corrected = list(received)
    for degree in roots:
        x_inverse = gf.pow_alpha(-degree)
        numerator = evaluate(list(reversed(evaluator)), x_inverse)
        derivative = locator[1] if len(locator) > 1 else 0
        # b = 0: e = x * omega(1/x) / lambda'(1/x)
        value = gf.div(gf.mul_slow(gf.pow_alpha(degree), numerator), derivative)
        corrected[rs.N - 1 - degree] ^= value
    return "corrected", corrected


def test_three_error_statistics_follow_bounded_distance():
    # 47% of random patterns of three errors lie within two symbols of another codeword
    rng = np.random.default_rng(5)
    trials = 3000
    codeword = rs.encode([int(x) for x in rng.integers(0, 256, rs.K)])
    block = np.tile(np.array(codeword, dtype=np.uint8), (trials, 1))
    for row in range(trials):
        positions = rng.choice(rs.N, 3, replace=False)
        block[row, positions] ^= rng.integers(1, 256, 3, dtype=np.uint8)
    miscorrected = 0
    for row, result in enumerate(rs.decode_batch(block)):
        received = block[row].tolist()
        if result.status == rs.UNCORRECTABLE:
            assert result.symbols == received
        else:
            assert result.status == rs.CORRECTED
            assert rs.syndromes(result.symbols) == [0, 0, 0, 0]
            assert sum(a != b for a, b in zip(result.symbols, received)) <= 2
            assert result.symbols != codeword
            miscorrected += 1
        if row < 600:
            status, symbols = berlekamp_massey_decode(received)
            assert (status, symbols) == (result.status, result.symbols)
    expected = (1 + 250 * 255 + 31125 * 255 ** 2) / 2 ** 32
    assert abs(miscorrected / trials - expected) < 0.035


def test_root_outside_the_shortened_code_is_uncorrectable():
    # x^252 lies in the five symbols that shortening removed; its remainder has the same syndromes
    codeword = rs.encode([0x3C] * rs.K)
    remainder = poly_mod([1] + [0] * 252, reference_generator())
    received = codeword[:rs.K] + [a ^ b for a, b in zip(codeword[rs.K:], remainder)]
    assert rs.syndromes(received) == [gf.pow_alpha(i * 252) for i in range(4)]
    result = rs.decode(received)
    assert result.status == rs.UNCORRECTABLE and result.symbols == received


@pytest.mark.parametrize("position", [0, 1, 123, 245, 246, 249])
def test_chien_search_agrees_with_solver(position):
    codeword = rs.encode([7] * rs.K)
    received = list(codeword)
    received[position] ^= 0x5C
    received[(position + 17) % rs.N] ^= 0x01
    s = rs.syndromes(received)
    status, found, _ = rs.solve(s)
    determinant = gf.mul(s[1], s[1]) ^ gf.mul(s[0], s[2])
    sigma1 = gf.div(gf.mul(s[1], s[2]) ^ gf.mul(s[0], s[3]), determinant)
    sigma2 = gf.div(gf.mul(s[1], s[3]) ^ gf.mul(s[2], s[2]), determinant)
    assert status == rs.CORRECTED
    assert rs.chien_positions(sigma1, sigma2) == found
