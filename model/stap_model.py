#!/usr/bin/env python3
import argparse
import random
import sys
from fractions import Fraction

CELLS = 64
DOF = 8
BEATS = 256
OUT_BEATS = 32
TRAIN_MAX = 32
ELEMENTS = [(i, j) for i in range(DOF) for j in range(i + 1)]

FLAG_MASK_OVER = 1
FLAG_MASK_EMPTY = 2
FLAG_PIVOT = 4
FLAG_SATURATION = 8

FP_MAX = 0x7F7FFFFF
FP_NEG_ZERO = 0x80000000


# INTEGER HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rne_shift(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# FP32

def fp_fields(word):
    return word >> 31, (word >> 23) & 0xFF, word & 0x7FFFFF


def fp_operand(word):
    sign, exponent, fraction = fp_fields(word)
    if exponent == 0:
        return sign, 0, 0
    if exponent == 255:
        exponent = 254
    return sign, (1 << 23) | fraction, exponent - 150


def fp_pack(sign, magnitude, exponent):
    # value = magnitude * 2^exponent with magnitude > 0, rounded once
    length = magnitude.bit_length()
    significand = rne_shift(magnitude, length - 24)
    exponent += length - 24
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    field = exponent + 150
    if field >= 255:
        return (sign << 31) | FP_MAX
    if field < 1:
        return sign << 31
    return (sign << 31) | (field << 23) | (significand & 0x7FFFFF)


def fma(a, b, c):
    sign_a, mant_a, exp_a = fp_operand(a)
    sign_b, mant_b, exp_b = fp_operand(b)
    sign_c, mant_c, exp_c = fp_operand(c)
    sign_p = sign_a ^ sign_b
    mant_p = mant_a * mant_b
    exp_p = exp_a + exp_b

    base = min(exp_p, exp_c)
    product = mant_p << (exp_p - base)
    addend = mant_c << (exp_c - base)
    exact = (-product if sign_p else product) + (-addend if sign_c else addend)

    if exact == 0:
        if mant_p == 0 and mant_c == 0 and sign_p and sign_c:
            return FP_NEG_ZERO
        return 0
    return fp_pack(1 if exact < 0 else 0, abs(exact), base)


def mul(a, b):
    return fma(a, b, FP_NEG_ZERO)


def neg(a):
    return a ^ 0x80000000


def int_to_fp(value):
    if value == 0:
        return 0
    return fp_pack(1 if value < 0 else 0, abs(value), 0)


def fp_to_fraction(word):
    sign, exponent, fraction = fp_fields(word)
    if exponent == 0:
        value = Fraction(fraction, 1 << 149)
    else:
        value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def fp_to_float(word):
    return float(fp_to_fraction(word))


def fp_is_positive_normal(word):
    sign, exponent, _ = fp_fields(word)
    return sign == 0 and exponent != 0


# RECIPROCAL SQUARE ROOT

def seed_value(parity, index):
    # S = floor(256 / sqrt(mid) + 1/2) with mid = (1 + p)(65 + 2i) / 64 is the
    # largest n with (2n - 1)^2 (1 + p)(65 + 2i) <= 2^24, found in integers.
    scale = (1 + parity) * (65 + 2 * index)
    seed = 1
    while (2 * seed + 1) ** 2 * scale <= 1 << 24:
        seed += 1
    return seed


SEED_TABLE = [[seed_value(parity, index) for index in range(32)] for parity in range(2)]

RSQRT_CLAMP_LIMIT = 2 * 16                  # 2 LSB of m, in units of Y


def rsqrt_newton(x_fixed, parity, index):
    y = SEED_TABLE[parity][index] << 20
    for _ in range(2):
        t = (y * y) >> 28
        u = (x_fixed * t) >> 24
        v = 3 * (1 << 28) - u
        assert v > 0, "rsqrt: V not positive"
        y = (y * v) >> 29
    return y


def rsqrt(d):
    sign, exponent, fraction = fp_fields(d)
    assert sign == 0 and 0 < exponent < 255, "rsqrt: operand not a positive normal"
    mantissa = (1 << 23) | fraction
    if exponent & 1:
        x_fixed = 2 * mantissa
        k = (exponent - 127) // 2
        parity = 0
    else:
        x_fixed = 4 * mantissa
        k = (exponent - 128) // 2
        parity = 1

    y = rsqrt_newton(x_fixed, parity, fraction >> 18)
    assert (1 << 27) - y <= RSQRT_CLAMP_LIMIT, "rsqrt: clamp above 2 LSB"
    y = max(y, 1 << 27)
    m = rne_shift(y, 4)
    assert m <= 1 << 24, "rsqrt: result above 1"
    if m == 1 << 24:
        return (127 - k) << 23
    return ((126 - k) << 23) | (m - (1 << 23))


def rsqrt_sweep():
    # Returns the smallest V and the largest clamp (2^27 - Y2, in units of Y)
    # over every fraction of both parities.
    worst_clamp = -(1 << 28)
    worst_v = 1 << 30
    three = 3 << 28
    for parity in range(2):
        for index in range(32):
            seed = SEED_TABLE[parity][index] << 20
            for fraction in range(index << 18, (index + 1) << 18):
                x_fixed = ((1 << 23) | fraction) << (1 + parity)
                y = seed
                for _ in range(2):
                    v = three - ((x_fixed * ((y * y) >> 28)) >> 24)
                    if v < worst_v:
                        worst_v = v
                    y = (y * v) >> 29
                clamp = (1 << 27) - y
                if clamp > worst_clamp:
                    worst_clamp = clamp
    assert worst_v > 0, "rsqrt: V not positive"
    assert worst_clamp <= RSQRT_CLAMP_LIMIT, "rsqrt: clamp above 2 LSB"
    return worst_v, worst_clamp


# INPUT FRAMING

def sample_bits(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def beats_to_cube(beats):
    cube = []
    for cell in range(CELLS):
        samples = []
        for k in range(4):
            beat = beats[4 * cell + k]
            for half in range(2):
                part = beat >> (32 * half)
                samples.append((signed(part, 16), signed(part >> 16, 16)))
        cube.append(samples)
    return cube


def cube_to_beats(cube):
    beats = []
    for cell in range(CELLS):
        for k in range(4):
            low = sample_bits(*cube[cell][2 * k])
            high = sample_bits(*cube[cell][2 * k + 1])
            beats.append(low | (high << 32))
    return beats


def snapshot_word(samples):
    word = 0
    for d, (re, im) in enumerate(samples):
        word |= sample_bits(re, im) << (32 * d)
    return word


# CONFIGURATION

def config_fields(words):
    mask = words[0] | (words[1] << 32)
    loading = words[2] | ((words[3] & 0xFF) << 32)
    steer = [(words[4 + 2 * d], words[5 + 2 * d]) for d in range(DOF)]
    return mask, loading, steer


def training_cells(mask):
    selected = [c for c in range(CELLS) if (mask >> c) & 1]
    flags = 0
    if len(selected) > TRAIN_MAX:
        flags |= FLAG_MASK_OVER
    if not selected:
        flags |= FLAG_MASK_EMPTY
    return selected[:TRAIN_MAX], flags


# COVARIANCE

def covariance(snapshots):
    sums = {}
    for i, j in ELEMENTS:
        re = 0
        im = 0
        for x in snapshots:
            xi_re, xi_im = x[i]
            xj_re, xj_im = x[j]
            re += xi_re * xj_re + xi_im * xj_im
            im += xi_im * xj_re - xi_re * xj_im
        assert -(1 << 39) <= re < 1 << 39 and -(1 << 39) <= im < 1 << 39
        sums[(i, j)] = (re, im)
    return sums


def covariance_words(sums, loading):
    words = {}
    for i, j in ELEMENTS:
        re, im = sums[(i, j)]
        if i == j:
            assert im == 0 and re >= 0
            diagonal = re + loading
            assert diagonal < 1 << 41
            words[(i, j)] = int_to_fp(diagonal)
        else:
            words[(i, j)] = int_to_fp(re) | (int_to_fp(im) << 32)
    return words


# FACTOR AND SOLVE

def split(word):
    return word & 0xFFFFFFFF, word >> 32


def join(re, im):
    return re | (im << 32)


def cholesky(matrix_words):
    re = {key: split(word)[0] for key, word in matrix_words.items()}
    im = {key: split(word)[1] for key, word in matrix_words.items()}
    r = [0] * DOF

    for j in range(DOF):
        if not fp_is_positive_normal(re[(j, j)]):
            return {key: join(re[key], im[key]) for key in ELEMENTS}, r, True
        r[j] = rsqrt(re[(j, j)])
        re[(j, j)] = r[j]
        im[(j, j)] = 0

        for i in range(j + 1, DOF):
            re[(i, j)] = mul(re[(i, j)], r[j])
            im[(i, j)] = mul(im[(i, j)], r[j])

        for k in range(j + 1, DOF):
            for i in range(k, DOF):
                a_re, a_im = re[(i, j)], im[(i, j)]
                b_re, b_im = re[(k, j)], im[(k, j)]
                if i == k:
                    t = fma(neg(a_re), a_re, re[(k, k)])
                    re[(k, k)] = fma(neg(a_im), a_im, t)
                else:
                    t = fma(neg(a_re), b_re, re[(i, k)])
                    re[(i, k)] = fma(neg(a_im), b_im, t)
                    t = fma(neg(a_im), b_re, im[(i, k)])
                    im[(i, k)] = fma(a_re, b_im, t)

    return {key: join(re[key], im[key]) for key in ELEMENTS}, r, False


def substitute(factored, r, steer):
    lower = {key: split(word) for key, word in factored.items()}

    y = [None] * DOF
    for j in range(DOF):
        t_re, t_im = steer[j]
        for k in range(j):
            l_re, l_im = lower[(j, k)]
            y_re, y_im = y[k]
            t_re = fma(neg(l_re), y_re, t_re)
            t_re = fma(l_im, y_im, t_re)
            t_im = fma(neg(l_re), y_im, t_im)
            t_im = fma(neg(l_im), y_re, t_im)
        y[j] = (mul(t_re, r[j]), mul(t_im, r[j]))

    w = [None] * DOF
    for j in reversed(range(DOF)):
        t_re, t_im = y[j]
        for k in range(j + 1, DOF):
            l_re, l_im = lower[(k, j)]
            w_re, w_im = w[k]
            t_re = fma(neg(l_re), w_re, t_re)
            t_re = fma(neg(l_im), w_im, t_re)
            t_im = fma(neg(l_re), w_im, t_im)
            t_im = fma(l_im, w_re, t_im)
        w[j] = (mul(t_re, r[j]), mul(t_im, r[j]))
    return w


def solve(matrix_words, steer):
    factored, r, pivot_error = cholesky(matrix_words)
    if pivot_error:
        weights = [(0, 0)] * DOF
    else:
        weights = substitute(factored, r, steer)
    return factored, r, weights, pivot_error


# WEIGHT APPLY

def quantize_weights(weights, force_zero=False):
    parts = [part for pair in weights for part in pair]
    shared = 0 if force_zero else max(fp_fields(part)[1] for part in parts)
    if shared == 0:
        return [(0, 0)] * DOF, 0

    values = []
    for part in parts:
        sign, exponent, fraction = fp_fields(part)
        mantissa = (1 << 23) | fraction if exponent else 0
        q = min(rne_shift(mantissa, shared - exponent + 7), (1 << 17) - 1)
        values.append(-q if sign else q)
    return [(values[2 * d], values[2 * d + 1]) for d in range(DOF)], shared


def output_part(acc):
    value = (acc + (1 << 17)) >> 18
    if value > 32767:
        return 32767, 1
    if value < -32768:
        return -32768, 1
    return value, 0


def apply_weights(q, shared, cube):
    samples = []
    saturated = 0
    for cell in range(CELLS):
        acc_re = 0
        acc_im = 0
        for d in range(DOF):
            q_re, q_im = q[d]
            x_re, x_im = cube[cell][d]
            acc_re += q_re * x_re + q_im * x_im
            acc_im += q_re * x_im - q_im * x_re
        assert -(1 << 37) <= acc_re < 1 << 37 and -(1 << 37) <= acc_im < 1 << 37
        out_re, sat_re = output_part(acc_re)
        out_im, sat_im = output_part(acc_im)
        saturated += sat_re + sat_im
        samples.append((out_re, out_im))

    beats = []
    for b in range(OUT_BEATS):
        data = sample_bits(*samples[2 * b]) | (sample_bits(*samples[2 * b + 1]) << 32)
        beats.append((shared, data))
    return beats, saturated, samples


def weight_apply(weights, cube, force_zero=False):
    q, shared = quantize_weights(weights, force_zero)
    beats, saturated, samples = apply_weights(q, shared, cube)
    return beats, saturated, samples


# WHOLE PROBLEM

def run_problem(beats, config_words, weight_hook=None):
    cube = beats_to_cube(beats)
    mask, loading, steer = config_fields(config_words)
    cells, flags = training_cells(mask)

    sums = covariance([cube[c] for c in cells])
    matrix = covariance_words(sums, loading)
    factored, r, weights, pivot_error = solve(matrix, steer)
    if pivot_error:
        flags |= FLAG_PIVOT
    if weight_hook is not None:
        weights = weight_hook(weights)

    out_beats, saturated, samples = weight_apply(weights, cube, pivot_error)
    if saturated:
        flags |= FLAG_SATURATION

    return {
        "cube": cube,
        "cells": cells,
        "loading": loading,
        "steer": steer,
        "sums": sums,
        "matrix": matrix,
        "factored": factored,
        "r": r,
        "weights": weights,
        "tuser": out_beats[0][0],
        "samples": samples,
        "beats": out_beats,
        "saturated": saturated,
        "flags": flags,
    }


# RANDOM OPERANDS

def random_fp(rng, exponent_low=1, exponent_high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(exponent_low, exponent_high) << 23) | rng.getrandbits(23)


def random_sample(rng):
    pick = rng.getrandbits(4)
    if pick == 0:
        return rng.choice((32767, -32768, 0, -1, 1))
    if pick < 4:
        return signed(rng.getrandbits(16), 16)
    return signed(rng.getrandbits(12), 12) << rng.getrandbits(2)


def random_snapshot(rng, bits=None):
    if bits is None:
        return [(random_sample(rng), random_sample(rng)) for _ in range(DOF)]
    return [(signed(rng.getrandbits(bits), bits), signed(rng.getrandbits(bits), bits)) for _ in range(DOF)]


def full_scale_snapshot(rng):
    return [(rng.choice((32767, -32768)), rng.choice((32767, -32768))) for _ in range(DOF)]


def random_loading(rng):
    if rng.getrandbits(3) == 0:
        return rng.choice((0, 1, 1 << 39, (1 << 40) - 1))
    return rng.getrandbits(rng.randint(8, 40))


def random_steer(rng):
    pick = rng.getrandbits(4)
    if pick == 0:
        return [(0, 0)] * DOF
    if pick == 1:
        odd = (0, FP_NEG_ZERO, 0x7F800000, 0xFFC00000, 0x00400000, 0x80000001)
        return [(rng.choice(odd), random_fp(rng, 0, 255)) for _ in range(DOF)]
    center = rng.randint(110, 140)
    return [(random_fp(rng, center - 4, center), random_fp(rng, center - 4, center)) for _ in range(DOF)]


# FMA VECTORS

def fma_corners():
    one = 0x3F800000
    two = 0x40000000
    half = 0x3F000000
    small = 0x00800000
    big = 0x7F7FFFFF
    return [
        # signed zeros
        (0, 0, 0), (0, 0, FP_NEG_ZERO), (FP_NEG_ZERO, 0, FP_NEG_ZERO), (FP_NEG_ZERO, FP_NEG_ZERO, FP_NEG_ZERO),
        (FP_NEG_ZERO, one, FP_NEG_ZERO), (one, FP_NEG_ZERO, 0), (FP_NEG_ZERO, one, 0), (one, one, FP_NEG_ZERO),
        # cancellation
        (one, one, neg(one)), (neg(one), one, one), (one, neg(one), one), (neg(one), neg(one), neg(one)),
        (two, 0x3F400000, 0xC0400000), (0x3FC00000, 0x3FC00000, 0xC0100000), (0x3F800001, 0x3F7FFFFF, 0xBF800000),
        (0x3FFFFFFF, 0x3FFFFFFF, 0xC0800000), (0x3F800001, 0x3F800001, 0xBF800002),
        # subnormal operands
        (0x00000001, one, 0), (0x007FFFFF, one, FP_NEG_ZERO), (one, 0x80400000, FP_NEG_ZERO),
        (0x00400000, 0x7F000000, one), (one, one, 0x00000001), (0x80000001, 0x80000001, FP_NEG_ZERO),
        (one, 0x00400000, 0x80400000),
        # exponent 255
        (0x7F800000, one, 0), (0x7FC00000, one, 0), (0xFF800000, one, 0), (0x7FFFFFFF, half, 0),
        (one, one, 0x7F800000), (0x7F800000, 0x7F800000, 0), (0x7F800000, small, 0xFF800000),
        (0x7F800000, one, 0xFF000000), (0xFF800000, 0x3F000000, 0x7F000000),
        # overflow
        (big, big, 0), (big, neg(big), 0), (big, two, neg(big)), (big, one, big), (0x7F000000, two, 0),
        (0x7EFFFFFF, two, 0x73000000), (big, one, 0x73000000), (big, one, 0x72FFFFFF), (big, one, 0x73000001),
        # underflow after rounding
        (small, half, 0), (small, half, FP_NEG_ZERO), (neg(small), half, 0), (small, 0x3F7FFFFF, 0),
        (small, 0x3F7FFFFF, 0x00000010), (0x00FFFFFF, half, 0), (0x00FFFFFF, 0x3F000001, 0),
        (small, one, 0x80800001), (small, one, neg(small)), (0x01000000, half, neg(small)),
        (0x1F800000, 0x1F800000, 0), (0x1F000000, 0x1F800000, FP_NEG_ZERO), (0x20000000, 0x1F800000, 0),
        (0x1F800000, 0x1F7FFFFF, 0), (0x1F800000, 0x1F7FFFFF, FP_NEG_ZERO),
        # ties
        (one, 0x33800000, one), (one, 0x33800000, 0x3F800001), (one, 0xB3800000, 0x3F800001),
        (one, 0x33C00000, one), (one, 0x33000000, 0x3F800001), (one, 0x4B000000, 0x3F000000),
        (one, 0x4B800001, 0x3F800000), (0x4B800001, one, 0x3F800000), (0x3FFFFFFF, 0x3FFFFFFF, 0),
        (0x45800800, 0x45800800, 0), (0x45800800, 0x45801800, 0),
    ]


def random_fma_operands(rng):
    kind = rng.randrange(8)
    if kind == 0:
        return random_fp(rng, 0, 255), random_fp(rng, 0, 255), random_fp(rng, 0, 255)
    if kind == 1:
        a = random_fp(rng, 100, 150)
        b = random_fp(rng, 100, 150)
        c = neg(mul(a, b)) ^ rng.getrandbits(rng.randint(0, 4))
        return a, b, c
    if kind == 2:
        # Product is exactly half an LSB of c.
        c = random_fp(rng, 60, 190)
        b = (rng.getrandbits(1) << 31) | (rng.randint(100, 150) << 23)
        exponent_a = ((c >> 23) & 0xFF) + 103 - ((b >> 23) & 0xFF)
        return exponent_a << 23, b, c
    if kind == 3:
        return random_fp(rng, 190, 254), random_fp(rng, 120, 140), random_fp(rng, 240, 255)
    if kind == 4:
        return random_fp(rng, 1, 70), random_fp(rng, 60, 130), random_fp(rng, 0, 3)
    if kind == 5:
        return random_fp(rng, 100, 154), random_fp(rng, 100, 154), FP_NEG_ZERO
    return random_fp(rng, 90, 164), random_fp(rng, 90, 164), random_fp(rng, 80, 174)


def cmd_fma_vectors(count, seed, out):
    rng = random.Random(seed)
    vectors = fma_corners() + [random_fma_operands(rng) for _ in range(count)]
    for a, b, c in vectors:
        out.write("%08x %08x %08x %08x\n" % (a, b, c, fma(a, b, c)))


# RSQRT VECTORS

RSQRT_EXPONENTS = (1, 2, 126, 127, 128, 129, 253, 254)


def cmd_rsqrt_vectors(count, seed, out):
    rng = random.Random(seed)
    for exponent in RSQRT_EXPONENTS:
        for index in range(32):
            for fraction in (index << 18, (index << 18) | 0x3FFFF):
                d = (exponent << 23) | fraction
                out.write("%08x %08x\n" % (d, rsqrt(d)))
    for _ in range(count):
        d = random_fp(rng, 1, 254) & 0x7FFFFFFF
        out.write("%08x %08x\n" % (d, rsqrt(d)))


# COVARIANCE VECTORS

def cmd_cov_vectors(count, seed, out):
    rng = random.Random(seed)
    for n in range(count):
        cells = rng.choice((0, 1, 2, 31, 32, 32, 32, rng.randint(0, 32)))
        if n % 8 == 1:
            snapshots = [full_scale_snapshot(rng) for _ in range(cells)]
        else:
            bits = rng.choice((None, None, 16, 8, 3))
            snapshots = [random_snapshot(rng, bits) for _ in range(cells)]
        loading = random_loading(rng)

        out.write("%02x %010x\n" % (cells, loading))
        for slot in range(TRAIN_MAX):
            out.write("%064x\n" % (snapshot_word(snapshots[slot]) if slot < cells else 0))
        words = covariance_words(covariance(snapshots), loading)
        for i, j in ELEMENTS:
            out.write("%02x %016x\n" % (8 * i + j, words[(i, j)]))


# SOLVE VECTORS

def random_matrix(rng):
    cells = rng.choice((32, 32, 16, 9, 4, 0))
    bits = rng.choice((None, 16, 10, 4))
    snapshots = [random_snapshot(rng, bits) for _ in range(cells)]
    if cells and rng.getrandbits(2) == 0:
        # Add a strong common component so that the matrix is ill-conditioned.
        lead = snapshots[0]
        snapshots = [[(max(-32768, min(32767, x[0] + (lead[d][0] >> 1))),
                       max(-32768, min(32767, x[1] + (lead[d][1] >> 1)))) for d, x in enumerate(s)]
                     for s in snapshots]
    loading = rng.choice((0, 0, 1 << rng.randint(0, 40), random_loading(rng)))
    if cells < DOF and loading == 0:
        loading = 1 << rng.randint(10, 30)
    words = covariance_words(covariance(snapshots), loading)

    twist = rng.getrandbits(4)
    if twist == 0:
        j = rng.randrange(DOF)
        words[(j, j)] = rng.choice((0, FP_NEG_ZERO, neg(words[(j, j)]), 0x00000123))
    elif twist == 1:
        j = rng.randrange(1, DOF)
        k = rng.randrange(j)
        words[(j, k)] = join(random_fp(rng, 160, 200), random_fp(rng, 160, 200))
    elif twist == 2:
        for i, j in ELEMENTS:
            if i == j:
                words[(i, j)] = random_fp(rng, 200, 254) & 0x7FFFFFFF
            else:
                words[(i, j)] = join(random_fp(rng, 0, 255), random_fp(rng, 0, 255))
    return words


def cmd_solve_vectors(count, seed, out):
    rng = random.Random(seed)
    for _ in range(count):
        matrix = random_matrix(rng)
        steer = random_steer(rng)
        factored, r, weights, pivot_error = solve(matrix, steer)

        for key in ELEMENTS:
            out.write("%016x\n" % matrix[key])
        for re, im in steer:
            out.write("%08x\n%08x\n" % (re, im))
        for key in ELEMENTS:
            out.write("%016x\n" % factored[key])
        for value in r:
            out.write("%08x\n" % value)
        for re, im in weights:
            out.write("%016x\n" % join(re, im))
        out.write("%d\n" % int(pivot_error))


# WEIGHT APPLY VECTORS

def random_weights(rng):
    if rng.getrandbits(3) == 0:
        return [(rng.choice((0, FP_NEG_ZERO, 0x00012345)), rng.choice((0, FP_NEG_ZERO))) for _ in range(DOF)]
    top = rng.randint(30, 254)
    spread = rng.choice((2, 8, 24, 40, 120))
    parts = []
    for _ in range(2 * DOF):
        if rng.getrandbits(4) == 0:
            parts.append(rng.choice((0, FP_NEG_ZERO, 0x80001234)))
        else:
            parts.append(random_fp(rng, max(1, top - spread), top))
    if rng.getrandbits(2) == 0:
        parts[rng.randrange(2 * DOF)] = (rng.getrandbits(1) << 31) | (top << 23) | 0x7FFFFF
    return [(parts[2 * d], parts[2 * d + 1]) for d in range(DOF)]


def cmd_wapply_vectors(count, seed, out):
    rng = random.Random(seed)
    for n in range(count):
        weights = random_weights(rng)
        force_zero = rng.getrandbits(3) == 0
        if n % 6 == 2:
            cube = [full_scale_snapshot(rng) for _ in range(CELLS)]
        else:
            bits = rng.choice((None, None, 16, 12, 6))
            cube = [random_snapshot(rng, bits) for _ in range(CELLS)]
        beats, saturated, _ = weight_apply(weights, cube, force_zero)

        for re, im in weights:
            out.write("%016x\n" % join(re, im))
        out.write("%d\n" % int(force_zero))
        for samples in cube:
            out.write("%064x\n" % snapshot_word(samples))
        for tuser, data in beats:
            out.write("%02x%016x\n" % (tuser, data))
        out.write("%02x\n" % saturated)


# RSQRT CHECK

def cmd_rsqrt_check(out):
    worst_v, worst_clamp = rsqrt_sweep()
    out.write("rsqrt: 2 x %d fractions, smallest V %d, largest 2^27 - Y2 %d (limit %d)\n"
              % (1 << 23, worst_v, worst_clamp, RSQRT_CLAMP_LIMIT))


# COMMAND LINE

FORMATS = """\
Every value is lower-case hex without a prefix, one word or record field per
line unless noted. A 64-bit word holds a complex FP32 value as
{imag[63:32], real[31:0]}. A 256-bit snapshot holds the eight samples of one
range cell, degree of freedom d in bits [32d+15:32d] (I) and
[32d+31:32d+16] (Q), as one read of the snapshot memory returns it. The
same N and SEED always give the same lines.

fma-vectors N SEED
    "a b c result" per line, four 8-digit FP32 words, result = fma(a, b, c).
    A fixed list of 68 corner cases comes first (signed zeros, cancellation,
    subnormal and exponent-255 operands, overflow, underflow after rounding,
    ties), then N random vectors. mul(a, b) is the case c = 80000000.

rsqrt-vectors N SEED
    "d result" per line, two 8-digit FP32 words. The first 512 lines are the
    first and last fraction of every seed-table entry at exponent fields 1,
    2, 126, 127, 128, 129, 253 and 254. N random positive normal d follow.

cov-vectors N SEED
    N records of 69 lines:
      1 line    "CC LLLLLLLLLL", the number of training snapshots CC (0 to 32,
                2 digits) and the 40-bit loading (10 digits)
      32 lines  training snapshots in accumulation order (64 digits); the
                lines from CC on are zero and are not used
      36 lines  "AA WWWWWWWWWWWWWWWW", matrix address 8i+j (2 digits) and the
                64-bit word, in element order n = i(i+1)/2 + j

solve-vectors N SEED
    N records of 105 lines:
      36 lines  input matrix words (16 digits) in element order
                n = i(i+1)/2 + j, which is address 8i+j
      16 lines  STEER[0] to STEER[15] (8 digits): real and imaginary part of
                element 0, then element 1, and so on
      36 lines  matrix words after the factorization, in the same order; the
                diagonal word 9j holds r[j] with imaginary part +0
      8 lines   r[0] to r[7] (8 digits)
      8 lines   weights w[0] to w[7] (16 digits)
      1 line    pivot error, 0 or 1
    After a pivot error the weights are zero. The factored words and r then
    show the model's state at the failing column and are not to be compared.

wapply-vectors N SEED
    N records of 106 lines:
      8 lines   weights w[0] to w[7] (16 digits)
      1 line    zero request, 0 or 1 (pivot or frame error: send zeros)
      64 lines  snapshots of range cells 0 to 63 (64 digits)
      32 lines  output beats {tuser[7:0], tdata[63:0]} (18 digits)
      1 line    saturated output parts in the packet (2 digits, 00 to 80)

rsqrt-check
    Runs the reciprocal square root over every fraction of both exponent
    parities and asserts that V stays positive and that the clamp to 2^27 is
    at most 2 result LSB. Takes about 15 s.
"""


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of Onomichi-STAP and its unit-test vectors.",
        epilog=FORMATS,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True, metavar="COMMAND")
    generators = {
        "fma-vectors": cmd_fma_vectors,
        "rsqrt-vectors": cmd_rsqrt_vectors,
        "cov-vectors": cmd_cov_vectors,
        "solve-vectors": cmd_solve_vectors,
        "wapply-vectors": cmd_wapply_vectors,
    }
    for name in generators:
        sub = commands.add_parser(name, help="unit-test vectors, see below", epilog=FORMATS,
                                  formatter_class=argparse.RawDescriptionHelpFormatter)
        sub.add_argument("count", type=int, metavar="N")
        sub.add_argument("seed", type=int, metavar="SEED")
    commands.add_parser("rsqrt-check", help="exhaustive reciprocal square root check")
    args = parser.parse_args(argv)

    try:
        if args.command == "rsqrt-check":
            cmd_rsqrt_check(sys.stdout)
        else:
            generators[args.command](args.count, args.seed, sys.stdout)
        sys.stdout.flush()
    except BrokenPipeError:
        sys.stderr.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
