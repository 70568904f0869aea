#!/usr/bin/env python3
import math
import os
import random
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stap_model as model


# EXACT REFERENCE

def exact_value(word):
    # Operand as the FP32 operations read it.
    sign, exponent, fraction = model.fp_fields(word)
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (min(exponent, 254) - 150)
    return -value if sign else value


def round_exact(value):
    # Independent RNE to FP32 by search over the binade, then flush and clamp.
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    ulp = Fraction(2) ** (exponent - 23)
    scaled = magnitude / ulp
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent >= 128:
        return (sign << 31) | 0x7F7FFFFF
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (whole - (1 << 23))


def fma_exact(a, b, c):
    value = exact_value(a) * exact_value(b) + exact_value(c)
    if value == 0:
        product_negative = (a >> 31) ^ (b >> 31)
        both_zero = exact_value(a) * exact_value(b) == 0 and exact_value(c) == 0
        return 0x80000000 if both_zero and product_negative and c >> 31 else 0
    return round_exact(value)


# TESTS

def test_fma_random_normal():
    rng = random.Random(1)
    for _ in range(4000):
        center = rng.randint(20, 230)
        a = model.random_fp(rng, max(1, center - 30), min(254, center + 30))
        b = model.random_fp(rng, 97, 157)
        c = model.random_fp(rng, max(1, center - 40), min(254, center + 40))
        assert model.fma(a, b, c) == fma_exact(a, b, c), (hex(a), hex(b), hex(c))


def test_fma_cancellation():
    rng = random.Random(2)
    for _ in range(2000):
        a = model.random_fp(rng, 100, 150)
        b = model.random_fp(rng, 100, 150)
        c = model.neg(model.mul(a, b)) ^ rng.getrandbits(rng.randint(0, 6))
        assert model.fma(a, b, c) == fma_exact(a, b, c), (hex(a), hex(b), hex(c))


def test_fma_corners():
    for a, b, c in model.fma_corners():
        assert model.fma(a, b, c) == fma_exact(a, b, c), (hex(a), hex(b), hex(c))


def test_fma_zero_signs():
    one = 0x3F800000
    assert model.fma(0x80000000, one, 0x80000000) == 0x80000000
    assert model.fma(0x80000000, one, 0) == 0
    assert model.fma(one, one, 0xBF800000) == 0
    assert model.fma(0xBF800000, one, one) == 0
    assert model.mul(0x80000000, one) == 0x80000000
    assert model.mul(0x00000001, 0xBF800000) == 0x80000000
    assert model.mul(0x00800000, 0xBE800000) == 0x80000000


def test_fma_limits():
    assert model.fma(0x7F7FFFFF, 0x40000000, 0) == 0x7F7FFFFF
    assert model.fma(0x7F800000, 0x3F800000, 0) == 0x7F000000
    assert model.fma(0xFFC00000, 0x3F800000, 0) == 0xFF400000
    assert model.fma(0x00800000, 0x3F7FFFFF, 0) == 0
    assert model.fma(0x00800000, 0x3F7FFFFF, 0x80000000) == 0
    assert model.fma(0x00FFFFFF, 0x3F000000, 0) == 0
    assert model.fma(0x00FFFFFF, 0x3F000001, 0) == 0x00800000


def test_int_to_fp():
    rng = random.Random(3)
    for _ in range(3000):
        value = rng.getrandbits(41) - (1 << 40)
        expected = 0 if value == 0 else round_exact(Fraction(value))
        assert model.int_to_fp(value) == expected, value
    assert model.int_to_fp(0) == 0
    assert model.int_to_fp((1 << 36) + (1 << 40) - 1) == 0x53880000


def test_seed_table():
    for parity in range(2):
        for index in range(32):
            mid = (1 + parity) * (1 + (2 * index + 1) / 64)
            assert model.SEED_TABLE[parity][index] == math.floor(256 / math.sqrt(mid) + 0.5)


def rsqrt_within_ulp(d):
    result = model.rsqrt(d)
    value = exact_value(result)
    ulp = Fraction(2) ** (((result >> 23) & 0xFF) - 150)
    x = exact_value(d)
    assert (value - ulp) ** 2 * x <= 1 <= (value + ulp) ** 2 * x, (hex(d), hex(result))


def test_rsqrt_random():
    rng = random.Random(4)
    for _ in range(5000):
        rsqrt_within_ulp(model.random_fp(rng, 1, 254) & 0x7FFFFFFF)


def test_rsqrt_boundaries():
    for exponent in (1, 2, 127, 128, 253, 254):
        for index in range(32):
            for fraction in (index << 18, (index << 18) | 0x3FFFF):
                rsqrt_within_ulp((exponent << 23) | fraction)
    assert model.rsqrt(0x3F800000) == 0x3F800000
    assert model.rsqrt(0x40800000) == 0x3F000000


def test_rsqrt_sweep():
    worst_v, worst_clamp = model.rsqrt_sweep()
    assert worst_v > 0 and worst_clamp <= model.RSQRT_CLAMP_LIMIT


def test_covariance_two_cells():
    cube = [[(model.signed(7 * c + d, 12), -d) for d in range(model.DOF)] for c in range(model.CELLS)]
    cube[5] = [(1, 2), (3, -1)] + [(0, 0)] * 6
    cube[40] = [(-2, 0), (0, 5)] + [(0, 0)] * 6
    cells, flags = model.training_cells((1 << 5) | (1 << 40))
    assert cells == [5, 40] and flags == 0

    sums = model.covariance([cube[c] for c in cells])
    assert sums[(0, 0)] == (9, 0)
    assert sums[(1, 1)] == (35, 0)
    assert sums[(1, 0)] == (1, -17)
    assert all(sums[key] == (0, 0) for key in model.ELEMENTS if key[0] >= 2)

    words = model.covariance_words(sums, 7)
    assert words[(0, 0)] == 0x41800000
    assert words[(1, 1)] == 0x42280000
    assert words[(1, 0)] == 0xC18800003F800000
    assert words[(2, 2)] == 0x40E00000
    assert words[(2, 1)] == 0


def test_covariance_full_scale():
    snapshot = [(-32768, -32768)] * model.DOF
    sums = model.covariance([snapshot, snapshot])
    assert sums[(3, 1)] == (1 << 32, 0)
    words = model.covariance_words(sums, (1 << 40) - 1)
    assert words[(4, 4)] == 0x53808000
    assert words[(4, 2)] == 0x4F800000


def test_training_mask():
    cells, flags = model.training_cells((1 << 64) - 1)
    assert cells == list(range(32)) and flags == model.FLAG_MASK_OVER
    cells, flags = model.training_cells(0xFFFFFFFF00000000)
    assert cells == list(range(32, 64)) and flags == 0
    cells, flags = model.training_cells(0)
    assert cells == [] and flags == model.FLAG_MASK_EMPTY


def test_solve_identity():
    words = model.covariance_words(model.covariance([]), 1 << 20)
    steer = [(0x3F800000, 0xC0000000)] * model.DOF
    _, r, weights, pivot_error = model.solve(words, steer)
    assert not pivot_error and r == [0x3A800000] * model.DOF
    assert weights == [(0x35800000, 0xB6000000)] * model.DOF


def test_pivot_error():
    words = model.covariance_words(model.covariance([]), 0)
    _, _, weights, pivot_error = model.solve(words, [(0x3F800000, 0)] * model.DOF)
    assert pivot_error and weights == [(0, 0)] * model.DOF


def test_weight_apply():
    weights = [(0x3F800000, 0)] + [(0, 0)] * (model.DOF - 1)
    cube = [[(c * 100 - 3200, 17)] + [(0, 0)] * (model.DOF - 1) for c in range(model.CELLS)]
    beats, saturated, samples = model.weight_apply(weights, cube)
    assert beats[0][0] == 127 and saturated == 0
    assert samples[0] == (-800, 4) and samples[63] == (775, 4)
    _, saturated, samples = model.weight_apply(weights, [[(32767, -32768)] * model.DOF] * model.CELLS)
    assert saturated == 0 and samples[0] == (8192, -8192)
    weights = [(0x3F800000, 0xBF800000)] * model.DOF
    _, saturated, samples = model.weight_apply(weights, [[(32767, -32768)] * model.DOF] * model.CELLS)
    assert saturated == 64 and samples[0] == (32767, -2)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except AssertionError:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
