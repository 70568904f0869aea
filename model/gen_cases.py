#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stap_model as model

CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
SEED = 20240601


# SAMPLE SOURCES

# Unit phasors at 64 phases, scaled by 2^14. Rounded once at start-up so that
# the data depend on integers only.
PHASORS = [(round(math.cos(2 * math.pi * k / 64) * 16384), round(math.sin(2 * math.pi * k / 64) * 16384))
           for k in range(64)]


def gaussian(rng, sigma):
    # Sum of twelve uniform variables, an integer with standard deviation sigma.
    total = sum(rng.getrandbits(16) for _ in range(12)) - 6 * (1 << 16)
    return (total * sigma) >> 16


def clip(value):
    return max(-32768, min(32767, value))


def space_time_phase(d, beam_step, doppler_step):
    beam = d % 4
    doppler = d // 4
    return (beam * beam_step + doppler * doppler_step) % 64


def clutter_cube(rng, noise, components, targets=()):
    # components: (sigma, beam step, doppler step); targets: (cells, amplitude, beam step, doppler step)
    cube = []
    for cell in range(model.CELLS):
        amplitudes = [(gaussian(rng, sigma), gaussian(rng, sigma), beam, doppler)
                      for sigma, beam, doppler in components]
        samples = []
        for d in range(model.DOF):
            re = gaussian(rng, noise)
            im = gaussian(rng, noise)
            for a_re, a_im, beam, doppler in amplitudes:
                p_re, p_im = PHASORS[space_time_phase(d, beam, doppler)]
                re += (a_re * p_re - a_im * p_im) >> 14
                im += (a_re * p_im + a_im * p_re) >> 14
            for cells, amplitude, beam, doppler in targets:
                if cell in cells:
                    p_re, p_im = PHASORS[space_time_phase(d, beam, doppler)]
                    re += (amplitude * p_re) >> 14
                    im += (amplitude * p_im) >> 14
            samples.append((clip(re), clip(im)))
        cube.append(samples)
    return cube


def build_problems(rng):
    problems = []

    # typical well-conditioned, a few strong clutter components
    typical = [
        (400, [(2000, 1, 3), (1200, 2, 62)]),
        (1000, [(6000, 3, 5), (3000, 60, 1)]),
        (700, [(2500, 0, 2), (2500, 1, 4), (1500, 2, 6)]),
        (1500, [(4000, 5, 9)]),
        (250, [(900, 7, 1), (600, 57, 3)]),
        (2000, [(8000, 2, 2), (3000, 4, 61)]),
    ]
    for noise, components in typical:
        problems.append(("typical", clutter_cube(rng, noise, components)))

    problems.append(("full scale", [[(rng.choice((32767, -32768)), rng.choice((32767, -32768)))
                                     for _ in range(model.DOF)] for _ in range(model.CELLS)]))
    problems.append(("all zero", [[(0, 0)] * model.DOF for _ in range(model.CELLS)]))
    problems.append(("saturating", clutter_cube(rng, 9000, [(9000, 1, 1)],
                                                targets=[(range(32, 64), 30000, 3, 7)])))
    problems.append(("low level", clutter_cube(rng, 3, [(6, 1, 2)])))
    problems.append(("strong clutter", clutter_cube(rng, 30, [(12000, 2, 3)])))
    constant = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(model.DOF)]
    problems.append(("rank one", [list(constant) for _ in range(model.CELLS)]))
    lower = clutter_cube(rng, 200, [(800, 1, 5)])
    upper = clutter_cube(rng, 5000, [(9000, 6, 2)])
    problems.append(("two halves", lower[:32] + upper[32:]))
    problems.append(("targets", clutter_cube(rng, 600, [(3000, 2, 4), (1500, 62, 1)],
                                             targets=[(range(40, 44), 8000, 1, 1), ((12,), 20000, 5, 3)])))
    problems.append(("uniform", [model.random_snapshot(rng, 16) for _ in range(model.CELLS)]))
    problems.append(("alternating", [[(32767, -32768)] * model.DOF if cell % 2 else [(0, 0)] * model.DOF
                                     for cell in range(model.CELLS)]))
    return problems


# CONFIGURATIONS

def fp_from_scaled(value, shift):
    if value == 0:
        return 0
    return model.fp_pack(1 if value < 0 else 0, abs(value), -shift)


def steering(beam_step, doppler_step, shift=14):
    words = []
    for d in range(model.DOF):
        p_re, p_im = PHASORS[space_time_phase(d, beam_step, doppler_step)]
        words += [fp_from_scaled(p_re, shift), fp_from_scaled(p_im, shift)]
    return words


def config(mask, loading, steer):
    words = [mask & 0xFFFFFFFF, mask >> 32, loading & 0xFFFFFFFF, loading >> 32] + steer
    assert len(words) == 20
    return words + [0] * 12


def build_configs():
    odd_small = steering(3, 1, shift=50)
    odd_small[3] = 0x00200000
    odd_large = steering(1, 6, shift=-20)
    odd_large[6] = 0x7F800000
    odd_large[11] = 0xFFC00000
    sparse = sum(1 << c for c in (0, 5, 7, 13, 22, 31, 38, 44, 50, 57, 63))
    return [
        ("low half, look 0", config(0x00000000FFFFFFFF, 1 << 20, steering(0, 0))),
        ("high half, loading 0", config(0xFFFFFFFF00000000, 0, steering(1, 2))),
        ("full mask, loading 2^39", config((1 << 64) - 1, 1 << 39, steering(2, 1))),
        ("empty mask, loading 2^40-1", config(0, (1 << 40) - 1, steering(0, 3))),
        ("sparse mask", config(sparse, 1 << 24, steering(5, 60))),
        ("zero steering", config(0x5555555555555555, 1 << 26, [0] * 16)),
        ("odd cells, loading 0", config(0xAAAAAAAAAAAAAAAA, 0, steering(63, 2))),
        ("small steering, subnormal part", config(0x0F0F0F0F0F0F0F0F, 1 << 30, odd_small)),
        ("large steering, exponent 255", config(0x0000FFFFFFFF0000, 12345678, odd_large)),
        ("63 cells, loading 1", config(0xFFFFFFFFFFFFFFFE, 1, steering(2, 5))),
    ]


# COVARIANCE LANE CASES

# The lane count is taken from the RTL package, so a change of LANES leaves these files stale.
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "stap_pkg.sv")
with open(PACKAGE) as package:
    LANES = int(re.search(r"parameter int LANES = (\d+);", package.read()).group(1))


def tie_snapshot(rng, base):
    # Products base * odd that land exactly halfway between two FP32 values,
    # with both signs and both directions of the tie.
    low = ((1 << 24) + base - 1) // base
    samples = [(base, 0)]
    for _ in range(1, model.DOF):
        parts = []
        for _ in range(2):
            value = rng.randrange(low | 1, 32768, 2)
            parts.append(-value if rng.getrandbits(1) else value)
        samples.append(tuple(parts))
    return samples


def build_lane_cases():
    rng = random.Random(SEED + 1)
    full = (1 << 40) - 1
    negative = [(-32768, -32768)] * model.DOF
    cases = [
        ("empty, loading 0", [], 0),
        ("empty, loading 2^39", [], 1 << 39),
        ("empty, loading 2^40-1", [], full),
        ("one snapshot at -32768, loading 0", [negative], 0),
        ("32 snapshots at -32768, loading 2^40-1", [negative] * 32, full),
        ("32 full-scale snapshots, loading 2^39", [model.full_scale_snapshot(rng) for _ in range(32)], 1 << 39),
        ("two snapshots", [model.random_snapshot(rng) for _ in range(2)], rng.getrandbits(33)),
        ("25-bit ties, loading 2^24+1", [tie_snapshot(rng, 1023)], (1 << 24) + 1),
        ("26-bit ties, loading 2^24+3", [tie_snapshot(rng, 2046)], (1 << 24) + 3),
        ("three 3-bit snapshots, loading 1", [model.random_snapshot(rng, 3) for _ in range(3)], 1),
        ("five snapshots, loading 2^40-1", [model.random_snapshot(rng) for _ in range(5)], full),
        ("17 8-bit snapshots", [model.random_snapshot(rng, 8) for _ in range(17)], rng.getrandbits(20)),
        ("31 snapshots", [model.random_snapshot(rng) for _ in range(31)], rng.getrandbits(40)),
        ("32 snapshots, loading 0", [model.random_snapshot(rng, 16) for _ in range(32)], 0),
        ("four snapshots", [model.random_snapshot(rng) for _ in range(4)], rng.getrandbits(12)),
        ("one snapshot", [model.random_snapshot(rng)], 1 << 20),
    ]
    return cases + length_sweep(cases)


def converted_lengths(snapshots, loading):
    sums = model.covariance(snapshots)
    found = set()
    for n, (i, j) in enumerate(model.ELEMENTS):
        re, im = sums[(i, j)]
        for value in ([re + loading] if i == j else [re, im]):
            found.add((n % LANES, abs(value).bit_length()))
    return found


def random_length(rng, longest):
    width = rng.randint(0, longest)
    return (1 << width) >> 1 | rng.getrandbits(max(width - 1, 0))


def sweep_sample(rng):
    value = random_length(rng, 15)
    return -value if rng.getrandbits(1) else value


def length_sweep(cases):
    # Every lane's converter must see a value of each magnitude length that its elements can
    # reach (41 bits on a diagonal with the loading, else 37). Each round keeps the one of 200
    # seeded one-snapshot candidates that adds the most missing lengths.
    rng = random.Random(SEED + 2)
    missing = set()
    for lane in range(LANES):
        owns_diagonal = any(n % LANES == lane for n, (i, j) in enumerate(model.ELEMENTS) if i == j)
        missing |= {(lane, length) for length in range(42 if owns_diagonal else 38)}
    for _, snapshots, loading in cases:
        missing -= converted_lengths(snapshots, loading)
    sweep = []
    while missing:
        best = None
        for _ in range(200):
            snapshot = [(sweep_sample(rng), sweep_sample(rng)) for _ in range(model.DOF)]
            loading = random_length(rng, 40)
            gain = missing & converted_lengths([snapshot], loading)
            if best is None or len(gain) > len(best[2]):
                best = (snapshot, loading, gain)
        assert best[2], "length sweep found nothing new"
        sweep.append(("length sweep %d" % len(sweep), [best[0]], best[1]))
        missing -= best[2]
    return sweep


def build_lane_files(cases):
    for _, snapshots, _ in cases:
        assert all(-32768 <= part < 32768 for x in snapshots for sample in x for part in sample)
    files = {"lane_counts": ["%08x" % len(cases)], "lane_problems": [], "lane_snapshots": [], "lane_expected": []}
    for _, snapshots, loading in cases:
        assert len(snapshots) <= model.TRAIN_MAX and loading < 1 << 40
        files["lane_problems"].append("%02x%010x" % (len(snapshots), loading))
        files["lane_snapshots"] += ["%064x" % model.snapshot_word(x) for x in snapshots]
        words = model.covariance_words(model.covariance(snapshots), loading)
        files["lane_expected"] += ["%02x%016x" % (8 * i + j, words[(i, j)]) for i, j in model.ELEMENTS]
    return files


# FILES

def build_files():
    rng = random.Random(SEED)
    problems = build_problems(rng)
    configs = build_configs()
    assert len(problems) <= 32 and len(configs) <= 10

    files = {name: [] for name in ("counts", "problems", "configs", "expected", "pairs")}
    files["counts"] = ["%08x" % value for value in (len(problems), len(configs), len(problems) * len(configs))]
    beats_of = []
    for _, cube in problems:
        beats = model.cube_to_beats(cube)
        beats_of.append(beats)
        files["problems"] += ["%016x" % beat for beat in beats]
    for _, words in configs:
        files["configs"] += ["%08x" % word for word in words]

    results = []
    for p, beats in enumerate(beats_of):
        for c, (_, words) in enumerate(configs):
            result = model.run_problem(beats, words)
            files["expected"] += ["%02x%016x" % beat for beat in result["beats"]]
            files["pairs"].append("%08x" % (result["flags"] | (result["saturated"] << 16)))
            results.append((p, c, result))
    files.update(build_lane_files(build_lane_cases()))
    return problems, configs, files, results


def summary(problems, configs, results):
    lines = ["%d problems x %d configurations = %d pairs" % (len(problems), len(configs), len(results))]
    for name, bit in (("MASK_OVER", model.FLAG_MASK_OVER), ("MASK_EMPTY", model.FLAG_MASK_EMPTY),
                      ("PIVOT", model.FLAG_PIVOT), ("SATURATION", model.FLAG_SATURATION)):
        lines.append("  %-10s %3d pairs" % (name, sum(1 for _, _, r in results if r["flags"] & bit)))
    zero = sum(1 for _, _, r in results if r["tuser"] == 0)
    lines.append("  tuser 0    %3d pairs" % zero)
    lines.append("  saturated parts %d in all, at most %d in a packet"
                 % (sum(r["saturated"] for _, _, r in results), max(r["saturated"] for _, _, r in results)))
    lines += ["problem %2d  %s" % (p, name) for p, (name, _) in enumerate(problems)]
    lines += ["config %2d   %s" % (c, name) for c, (name, _) in enumerate(configs)]
    lines += ["lane case %2d  %s" % (n, name) for n, (name, _, _) in enumerate(build_lane_cases())]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk and write nothing")
    parser.add_argument("--out", default=CASES, help="output folder (default tests/cases)")
    args = parser.parse_args()

    problems, configs, files, results = build_files()
    stale = []
    for name, lines in files.items():
        path = os.path.join(args.out, name + ".hex")
        text = "\n".join(lines) + "\n"
        if args.check:
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(path)
            except OSError:
                stale.append(path)
        else:
            os.makedirs(args.out, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)

    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    if args.check:
        print("%s matches the model" % args.out)
    else:
        print(summary(problems, configs, results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
