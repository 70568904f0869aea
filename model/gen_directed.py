#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stap_model as model
import gen_cases

OUTPUT = os.path.join(gen_cases.CASES, "directed.hex")
SEED = 20261225
LOW_HALF_CONFIG = 0                     # cells 0 to 31, loading 2^20, steering 1 + 0j
HIGH_HALF_CONFIG = 1                    # cells 32 to 63, loading 0


# OPERANDS
# Pivot of the first case and the four degree-0 samples whose powers add up to it with
# the loading (1,274,515,840 + 2^20 = 0x4E980F23 exactly).
RSQRT_PIVOT = 0x4E980F23
RSQRT_SAMPLES = [(15053, 14042), (-14325, 10290), (14104, -9122), (-15291, 4869)]

# Degrees of freedom 0 and 1 of the second case see the same two samples, so the exact
# 2x2 block is singular and the pivot of column 1 is a rounding residue.
TWIN_SAMPLES = [(25552, 12448), (12592, -1680)]


# RECIPROCAL SQUARE ROOT PRODUCTS
# The engine's rsqrt forms each product from two partial products, the multiplier split
# at bit 14, and keeps a window of the sum. Returns the result with bit 19 of the low
# partial product forced to zero in every product.
def rsqrt_without_low_bit(d):
    _, exponent, fraction = model.fp_fields(d)
    parity = 0 if exponent & 1 else 1
    x_fixed = ((1 << 23) | fraction) << (1 + parity)
    k = (exponent - 127) // 2 if parity == 0 else (exponent - 128) // 2

    def product(p, q):
        low = (p * (q & 0x3FFF)) & ~(1 << 19)
        return low + ((p * (q >> 14)) << 14)

    y = model.SEED_TABLE[parity][fraction >> 18] << 20
    for _ in range(2):
        t = (product(y, y) >> 28) & ((1 << 28) - 1)
        v = 3 * (1 << 28) - ((product(x_fixed, t) >> 24) & ((1 << 29) - 1))
        y = (product(v, y) >> 29) & ((1 << 28) - 1)
    y = max(y, 1 << 27)
    mantissa = model.rne_shift(y, 4)
    if mantissa == 1 << 24:
        return (127 - k) << 23
    return ((126 - k) << 23) | (mantissa - (1 << 23))


# FMA SUM FIELD
# Value of c - a * a in units of the product's LSB, which is bit 0 of the FMA's sum
# field. The normalization count then depends on the position of its leading one.
def residue_in_product_units(a, c):
    _, mant_a, exp_a = model.fp_operand(a)
    _, mant_c, exp_c = model.fp_operand(c)
    shift = exp_c - 2 * exp_a
    assert shift >= 0
    return (mant_c << shift) - mant_a * mant_a


# CASES
def rsqrt_case(rng):
    cube = [[(0, 0)] * model.DOF for _ in range(model.CELLS)]
    for n, sample in enumerate(RSQRT_SAMPLES):
        cube[8 * n][0] = sample
    for cell in range(32):
        d = cell % 8
        if d:
            cube[cell][d] = (31000 - 300 * d, -(21000 + 500 * d))
    for cell in range(32, model.CELLS):
        cube[cell] = model.random_snapshot(rng, 12)
        cube[cell][0] = (model.signed(rng.getrandbits(16), 16), model.signed(rng.getrandbits(16), 16))
    return cube


def twin_case(rng):
    cube = [model.random_snapshot(rng, 14) for _ in range(32)]
    for sample in TWIN_SAMPLES:
        cube.append([sample, sample] + [(0, 0)] * (model.DOF - 2))
    while len(cube) < model.CELLS:
        cube.append([(0, 0)] * 2 + [(model.signed(rng.getrandbits(16), 16), model.signed(rng.getrandbits(16), 16))
                                    for _ in range(model.DOF - 2)])
    return cube


def check_rsqrt_case(result):
    pivot = result["matrix"][(0, 0)] & 0xFFFFFFFF
    assert pivot == RSQRT_PIVOT, "first pivot is %08x" % pivot
    assert result["r"][0] == model.rsqrt(pivot)
    assert rsqrt_without_low_bit(pivot) != result["r"][0], "low partial product bit 19 does not reach the result"

    # The matrix is diagonal, so w(0) = s(0) r(0) r(0). A 1-LSB change of r(0) must move
    # it across a rounding step of its 18-bit value.
    other = rsqrt_without_low_bit(pivot)
    moved = list(result["weights"])
    moved[0] = tuple(model.mul(model.mul(part, other), other) for part in result["steer"][0])
    assert model.quantize_weights(moved)[0] != model.quantize_weights(result["weights"])[0]


def check_twin_case(result):
    factored = result["factored"]
    column = factored[(1, 0)] & 0xFFFFFFFF
    assert factored[(1, 0)] >> 32 == 0
    residue = residue_in_product_units(column, result["matrix"][(1, 1)] & 0xFFFFFFFF)
    assert 1 << 11 <= residue < 1 << 12, "column 1 residue is %d product LSB" % residue
    assert model.fp_is_positive_normal(result["r"][1])
    assert result["flags"] == 0


def build_cases():
    rng = random.Random(SEED)
    configs = gen_cases.build_configs()
    cases = [
        ("rsqrt low partial product", LOW_HALF_CONFIG, rsqrt_case(rng), check_rsqrt_case),
        ("twin channels, loading 0", HIGH_HALF_CONFIG, twin_case(rng), check_twin_case),
    ]
    built = []
    for name, config_index, cube, check in cases:
        beats = model.cube_to_beats(cube)
        result = model.run_problem(beats, configs[config_index][1])
        check(result)
        built.append((name, config_index, beats, result))
    return built


def file_lines(built):
    lines = ["%018x" % len(built)]
    for _, config_index, beats, result in built:
        lines.append("%018x" % config_index)
        lines.append("%018x" % (result["flags"] | (result["saturated"] << 16)))
        lines += ["%018x" % beat for beat in beats]
        lines += ["%02x%016x" % beat for beat in result["beats"]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the directed numeric cases of tests/cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="compare with the file on disk and write nothing")
    parser.add_argument("--out", default=OUTPUT, help="output file (default tests/cases/directed.hex)")
    args = parser.parse_args()

    built = build_cases()
    text = "\n".join(file_lines(built)) + "\n"
    if args.check:
        try:
            with open(args.out) as handle:
                current = handle.read() == text
        except OSError:
            current = False
        if not current:
            print("out of date: " + args.out)
            return 1
        print("%s matches the model" % args.out)
        return 0

    with open(args.out, "w") as handle:
        handle.write(text)
    for name, config_index, _, result in built:
        print("%-28s configuration %d, tuser %d, flags %d" % (name, config_index, result["tuser"], result["flags"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
