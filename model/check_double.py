#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stap_model as model

CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))

CONDITION_LIMIT = 1000.0
WEIGHT_TOLERANCE = 2.0 ** -13               # of the largest weight magnitude
OUTPUT_TOLERANCE_LSB = 2.0
OUTPUT_TOLERANCE = 2.0 ** -12               # of the largest output magnitude
PERTURB = 2.0 ** -8                         # of the largest weight magnitude


# CASE FILES

def read_hex(folder, name):
    path = os.path.join(folder, name + ".hex")
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_cases(folder):
    problem_count, config_count, pair_count = read_hex(folder, "counts")
    beats = read_hex(folder, "problems")
    configs = read_hex(folder, "configs")
    assert pair_count == problem_count * config_count
    assert len(beats) == problem_count * model.BEATS
    assert len(configs) == config_count * 32
    problems = [beats[p * model.BEATS:(p + 1) * model.BEATS] for p in range(problem_count)]
    configs = [configs[c * 32:c * 32 + 20] for c in range(config_count)]
    return problems, configs


# DOUBLE PRECISION

def hermitian(sums, loading):
    matrix = [[0j] * model.DOF for _ in range(model.DOF)]
    for (i, j), (re, im) in sums.items():
        value = complex(re, im)
        if i == j:
            value = complex(re + loading, 0)
        matrix[i][j] = value
        matrix[j][i] = value.conjugate()
    return matrix


def eigenvalues(matrix):
    # Jacobi rotations on the real symmetric form [[A, -B], [B, A]] of A + iB,
    # which holds every eigenvalue twice.
    size = 2 * model.DOF
    real = [[0.0] * size for _ in range(size)]
    for i in range(model.DOF):
        for j in range(model.DOF):
            real[i][j] = real[i + model.DOF][j + model.DOF] = matrix[i][j].real
            real[i + model.DOF][j] = matrix[i][j].imag
            real[i][j + model.DOF] = -matrix[i][j].imag

    for _ in range(100):
        off = sum(real[i][j] ** 2 for i in range(size) for j in range(size) if i != j)
        scale = sum(real[i][i] ** 2 for i in range(size))
        if off <= 1e-30 * scale or off == 0.0:
            break
        for p in range(size - 1):
            for q in range(p + 1, size):
                if real[p][q] == 0.0:
                    continue
                theta = (real[q][q] - real[p][p]) / (2.0 * real[p][q])
                t = math.copysign(1.0, theta) / (abs(theta) + math.sqrt(theta * theta + 1.0))
                c = 1.0 / math.sqrt(t * t + 1.0)
                s = t * c
                for k in range(size):
                    kp, kq = real[k][p], real[k][q]
                    real[k][p] = c * kp - s * kq
                    real[k][q] = s * kp + c * kq
                for k in range(size):
                    pk, qk = real[p][k], real[q][k]
                    real[p][k] = c * pk - s * qk
                    real[q][k] = s * pk + c * qk
    return sorted(real[i][i] for i in range(size))


def condition(matrix):
    values = eigenvalues(matrix)
    if values[0] <= 0.0:
        return math.inf
    return values[-1] / values[0]


def operand_value(word):
    # The steering words as the FP32 operations read them.
    sign, exponent, fraction = model.fp_fields(word)
    if exponent == 0:
        return 0.0
    value = math.ldexp((1 << 23) | fraction, min(exponent, 254) - 150)
    return -value if sign else value


def solve_double(matrix, steer):
    size = model.DOF
    lower = [[0j] * size for _ in range(size)]
    for j in range(size):
        pivot = matrix[j][j].real - sum(abs(lower[j][k]) ** 2 for k in range(j))
        lower[j][j] = complex(math.sqrt(pivot), 0)
        for i in range(j + 1, size):
            total = matrix[i][j] - sum(lower[i][k] * lower[j][k].conjugate() for k in range(j))
            lower[i][j] = total / lower[j][j]

    s = [complex(operand_value(re), operand_value(im)) for re, im in steer]
    y = [0j] * size
    for j in range(size):
        y[j] = (s[j] - sum(lower[j][k] * y[k] for k in range(j))) / lower[j][j]
    w = [0j] * size
    for j in reversed(range(size)):
        w[j] = (y[j] - sum(lower[k][j].conjugate() * w[k] for k in range(j + 1, size))) / lower[j][j]
    return w


def filter_double(weights, cube):
    return [sum(weights[d].conjugate() * complex(*cube[cell][d]) for d in range(model.DOF))
            for cell in range(model.CELLS)]


# COMPARISON

def perturb_weights(weights):
    largest = max(abs(complex(model.fp_to_float(re), model.fp_to_float(im))) for re, im in weights)
    re, im = weights[0]
    numerator, denominator = (model.fp_to_float(re) + PERTURB * largest).as_integer_ratio()
    word = model.fp_pack(1 if numerator < 0 else 0, abs(numerator), -(denominator.bit_length() - 1))
    return [(word, im)] + list(weights[1:])


def compare(beats, config, perturb):
    result = model.run_problem(beats, config, perturb_weights if perturb else None)
    matrix = hermitian(result["sums"], result["loading"])
    cond = condition(matrix)
    if result["flags"] & model.FLAG_PIVOT or not cond < CONDITION_LIMIT:
        return cond, None

    w_double = solve_double(matrix, result["steer"])
    w_model = [complex(model.fp_to_float(re), model.fp_to_float(im)) for re, im in result["weights"]]
    largest = max(abs(w) for w in w_double)
    weight_error = max(max(abs(m.real - d.real), abs(m.imag - d.imag)) for m, d in zip(w_model, w_double))
    weight_ratio = weight_error / largest if largest else (0.0 if weight_error == 0 else math.inf)

    scale = 2.0 ** (result["tuser"] - 125)
    out_double = [y / scale for y in filter_double(w_double, result["cube"])]
    largest_out = max(abs(y) for y in out_double)
    limit = OUTPUT_TOLERANCE_LSB + OUTPUT_TOLERANCE * largest_out
    output_ok = True
    output_lsb = 0.0
    output_ratio = 0.0
    for (out_re, out_im), y in zip(result["samples"], out_double):
        for got, want in ((out_re, y.real), (out_im, y.imag)):
            error = abs(got - max(-32768.0, min(32767.0, want)))
            output_ok = output_ok and error <= limit
            output_lsb = max(output_lsb, error)
            if largest_out:
                output_ratio = max(output_ratio, max(0.0, error - OUTPUT_TOLERANCE_LSB) / largest_out)

    return cond, {
        "weight_ratio": weight_ratio,
        "weight_ok": weight_ratio <= WEIGHT_TOLERANCE,
        "output_lsb": output_lsb,
        "largest_out": largest_out,
        "output_ratio": output_ratio,
        "output_ok": output_ok,
    }


def log2(value):
    return "-inf" if value == 0 else "%.1f" % math.log2(value)


def main():
    parser = argparse.ArgumentParser(
        description="Compare the bit-exact model with a double-precision solve on every test case.")
    parser.add_argument("--cases", default=CASES, help="case folder (default tests/cases)")
    parser.add_argument("--perturb", type=int, metavar="PAIR",
                        help="add 2^-8 of the largest weight magnitude to the model's w[0].re in this pair, "
                             "which must make the check fail")
    parser.add_argument("--verbose", action="store_true", help="print one line per pair")
    args = parser.parse_args()

    problems, configs = read_cases(args.cases)
    compared = 0
    skipped = []
    misses = []
    worst_weight = 0.0
    worst_output = 0.0
    worst_lsb = 0.0
    for p, beats in enumerate(problems):
        for c, config in enumerate(configs):
            pair = p * len(configs) + c
            cond, figures = compare(beats, config, pair == args.perturb)
            if figures is None:
                skipped.append((p, c, cond))
                if args.verbose:
                    print("pair %3d  problem %2d config %d  cond %9.3g  not compared" % (pair, p, c, cond))
                continue
            compared += 1
            worst_weight = max(worst_weight, figures["weight_ratio"])
            worst_output = max(worst_output, figures["output_ratio"])
            worst_lsb = max(worst_lsb, figures["output_lsb"])
            ok = figures["weight_ok"] and figures["output_ok"]
            if not ok:
                misses.append((p, c))
            if args.verbose or not ok:
                print("pair %3d  problem %2d config %d  cond %9.3g  weight 2^%s  output %.2f LSB  %s"
                      % (pair, p, c, cond, log2(figures["weight_ratio"]),
                         figures["output_lsb"], "ok" if ok else "MISS"))

    print("%d pairs compared, %d not compared (pivot error or condition number >= %g)"
          % (compared, len(skipped), CONDITION_LIMIT))
    print("largest weight error 2^%s of the largest weight (tolerance 2^%s)"
          % (log2(worst_weight), log2(WEIGHT_TOLERANCE)))
    print("largest output error %.2f LSB, beyond %g LSB 2^%s of the largest output (tolerance 2^%s)"
          % (worst_lsb, OUTPUT_TOLERANCE_LSB, log2(worst_output), log2(OUTPUT_TOLERANCE)))
    if compared == 0:
        print("FAIL: no pair was compared")
        return 1
    if args.perturb is not None and args.perturb in [p * len(configs) + c for p, c, _ in skipped]:
        print("FAIL: pair %d is not compared, so the perturbation was not tested" % args.perturb)
        return 1
    if args.perturb is not None and not 0 <= args.perturb < len(problems) * len(configs):
        print("FAIL: there is no pair %d" % args.perturb)
        return 1
    if misses:
        print("FAIL: pairs outside the tolerance: %d" % len(misses))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
