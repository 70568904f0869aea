#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from register_skew import SPARE_CELLS, neighbour_pairs, read_chains, read_table, register_set  # noqa: E402


def fail(message):
    print(f"clock_trim: FAIL {message}")
    return 1


def read_candidates(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            raise ValueError(f"{path} line {number}: cannot read '{line.rstrip()}'")
        cell, master, other, count, mean, low, high, slew = fields
        table[(cell, other)] = (master, int(count), float(mean), float(low), float(high), float(slew))
    return table


def read_below(path):
    below = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        below[fields[0]] = fields[1:]
    return below


# The registers that the skew figures count, and an index for every clock pin that a swap can move
class Trim:
    def __init__(self, rows_ss, rows_ff, registers_ss, registers_ff, pairs, designed, args):
        self.pins = [row["pin"] for row in rows_ss]
        self.index = {name: number for number, name in enumerate(self.pins)}
        counted = [self.index[row["pin"]] for row in registers_ss]
        self.names = [self.pins[number] for number in counted]
        self.counted = numpy.array(counted, dtype=int)
        ff = {row["pin"]: row["late"] for row in registers_ff}
        missing = [name for name in self.names if name not in ff]
        if missing:
            raise ValueError(f"{len(missing)} registers have no FF arrival, {missing[0]} first")
        self.ss = numpy.array([row["late"] for row in registers_ss])
        self.ff = numpy.array([ff[name] for name in self.names])
        self.core = numpy.array([row["clock"] == "core_clk" for row in registers_ss])
        self.cfg = ~self.core
        position = {name: number for number, name in enumerate(self.names)}
        instance = {row["instance"]: position[row["pin"]] for row in registers_ss}
        kept = [(instance[first], instance[second]) for first, second in pairs
                if first in instance and second in instance]
        if len(kept) != len(pairs):
            raise ValueError(f"{len(pairs) - len(kept)} scan neighbours are not among the registers")
        self.first = numpy.array([pair[0] for pair in kept], dtype=int)
        self.second = numpy.array([pair[1] for pair in kept], dtype=int)
        self.designed = designed
        self.args = args

    # A clock pin that the tables do not list (a clock gate's) gets an index of its own.
    def node(self, pin):
        pin = pin.replace("\\", "")
        if pin not in self.index:
            self.index[pin] = len(self.pins)
            self.pins.append(pin)
        return self.index[pin]

    def steps(self, ff):
        return numpy.abs(ff[self.first] - ff[self.second])

    def means_ok(self, ss, ff):
        core = ss[self.core].mean()
        cfg = ss[self.cfg].mean()
        gap = ff[self.cfg].mean() - ff[self.core].mean()
        return (abs(core - self.designed) <= self.args.core_mean_tolerance and core <= self.args.max_mean
                and abs(cfg - self.designed) <= self.args.cfg_mean_tolerance
                and abs(gap) <= self.args.cfg_mean_tolerance)

    # The spread, and a small charge for each register within a ps of either end, so that a move
    # that takes one of several tied registers off an end counts as a gain.
    def cost(self, ss):
        high = ss.max()
        low = ss.min()
        crowd = numpy.count_nonzero(ss > high - 1.0) + numpy.count_nonzero(ss < low + 1.0)
        return high - low + 0.01 * crowd


# TIMED PATHS
# A clock shift at the launch moves a hold slack by the early derate and a setup slack by the late
# one, and a shift at the capture the other way.
class Paths:
    def __init__(self, trim, files, kind):
        launch, capture, slack = [], [], []
        seen = set()
        for path in files:
            for number, line in enumerate(open(path), 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise ValueError(f"{path} line {number}: cannot read '{line.rstrip()}'")
                if fields[0] != kind:
                    continue
                key = tuple(fields[1:])
                if key in seen:
                    continue
                seen.add(key)
                slack.append(float(fields[1]))
                launch.append(-1 if fields[2] == "-" else trim.node(fields[2]))
                capture.append(-1 if fields[3] == "-" else trim.node(fields[3]))
        self.launch = numpy.array(launch, dtype=int)
        self.capture = numpy.array(capture, dtype=int)
        self.slack = numpy.array(slack)
        self.kind = kind

    def worst(self, shift, early, late):
        if self.slack.size == 0:
            return float("inf")
        extended = numpy.append(shift, 0.0)
        launch = extended[self.launch]
        capture = extended[self.capture]
        if self.kind == "hold":
            return float((self.slack + early * launch - late * capture).min())
        return float((self.slack - late * launch + early * capture).min())


def figures(trim, ss, ff, label):
    steps = trim.steps(ff)
    worst = int(numpy.argmax(steps))
    print(f"clock_trim: {label}: spread at SS {ss.max() - ss.min():.1f} ps"
          f" ({trim.names[int(numpy.argmin(ss))]} {ss.min():.1f} to {trim.names[int(numpy.argmax(ss))]} {ss.max():.1f}),"
          f" core_clk mean {ss[trim.core].mean():.1f} ps, cfg_clk mean {ss[trim.cfg].mean():.1f} ps,"
          f" scan neighbour steps at FF up to {steps[worst]:.1f} ps"
          f" ({trim.names[trim.first[worst]]} to {trim.names[trim.second[worst]]}),"
          f" {numpy.count_nonzero(steps > trim.args.neighbour_aim)} over {trim.args.neighbour_aim:.1f} ps")


# WORST SLACK
def read_slack(paths):
    found = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"TRIM: (\w+) (\w+) worst (setup|hold) slack (-?[0-9.]+|inf|-inf) ps", line)
            if match:
                found[match.group(1, 2, 3)] = float(match.group(4))
    return found


def verify(trim, args):
    failures = []
    try:
        foreseen = dict(line.split() for line in open(args.foreseen))
        before = read_slack(args.slack_before)
        after = read_slack(args.slack_after)
    except (OSError, ValueError, TypeError) as error:
        return fail(f"cannot read the figures foreseen or the timing logs: {error}")
    spread = trim.ss.max() - trim.ss.min()
    steps = trim.steps(trim.ff).max()
    if spread > float(foreseen["spread"]) + args.tolerance:
        failures.append(f"spread {spread:.1f} ps against {float(foreseen['spread']):.1f} ps foreseen")
    if steps > max(float(foreseen["steps"]), args.neighbour_aim) + args.tolerance:
        failures.append(f"scan neighbour steps up to {steps:.1f} ps against {float(foreseen['steps']):.1f} ps foreseen")
    if not trim.means_ok(trim.ss, trim.ff):
        failures.append("the mean arrivals lie off the designed one")
    if not before or set(before) != set(after):
        failures.append(f"the timing runs before ({len(before)}) and after ({len(after)}) the swaps do not match")
    for key in sorted(before):
        floor = args.hold_floor if key[2] == "hold" else args.setup_floor
        value = after.get(key, float("-inf"))
        print(f"clock_trim: {' '.join(key)} worst slack {before[key]:.1f} ps before, {value:.1f} ps after the swaps")
        if value < min(before[key], floor) - 1e-6:
            failures.append(f"{' '.join(key)} slack {value:.1f} ps, under {min(before[key], floor):.1f} ps")
    for failure in failures:
        print(f"clock_trim: FAIL {failure}")
    if not failures:
        print(f"clock_trim: PASS {foreseen['swaps']} swaps, spread {spread:.1f} ps, steps up to {steps:.1f} ps")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals-ss", required=True)
    parser.add_argument("--arrivals-ff", required=True)
    parser.add_argument("--candidates-ss")
    parser.add_argument("--candidates-ff")
    parser.add_argument("--below")
    parser.add_argument("--hold-paths", nargs="*", default=[], help="paths under the margin at FF")
    parser.add_argument("--setup-paths", nargs="*", default=[], help="paths under the margin at SS")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--designed-arrival-ps", type=float, required=True)
    parser.add_argument("--core-mean-tolerance", type=float, default=4.0)
    parser.add_argument("--cfg-mean-tolerance", type=float, default=9.0)
    parser.add_argument("--max-mean", type=float, default=324.0)
    parser.add_argument("--neighbour-aim", type=float, default=6.5)
    parser.add_argument("--hold-floor", type=float, default=3.0)
    parser.add_argument("--setup-floor", type=float, default=5.0)
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--max-slew", type=float, default=58.0, help="clock slew aim at SS at a swapped cell's loads")
    parser.add_argument("--max-swaps", type=int, default=60)
    parser.add_argument("--min-gain", type=float, default=0.05)
    parser.add_argument("--memories", default="fakeram* fakeregfile*")
    parser.add_argument("--lockups", default="DLL*")
    parser.add_argument("--verify", action="store_true",
                        help="judge the arrivals given, those after the swaps, against the figures foreseen")
    parser.add_argument("--foreseen", help="the figures foreseen: written when choosing, read with --verify")
    parser.add_argument("--slack-before", nargs="*", default=[], help="the untrimmed timing runs' logs")
    parser.add_argument("--slack-after", nargs="*", default=[], help="the trimmed timing runs' logs")
    parser.add_argument("--tolerance", type=float, default=0.5, help="how far a figure may lie past its foreseen value")
    parser.add_argument("--swaps", help="where the chosen swaps are written")
    args = parser.parse_args()

    try:
        rows_ss, lanes = read_table(args.arrivals_ss)
        rows_ff, lanes_ff = read_table(args.arrivals_ff)
        registers_ss, _ = register_set(rows_ss, args.memories.split(), args.lockups.split(), SPARE_CELLS)
        registers_ff, _ = register_set(rows_ff, args.memories.split(), args.lockups.split(), SPARE_CELLS)
        pairs, _ = neighbour_pairs(read_chains(args.chains), read_chains(args.lane_chains), lanes)
        trim = Trim(rows_ss, rows_ff, registers_ss, registers_ff, pairs, args.designed_arrival_ps, args)
    except (OSError, ValueError) as error:
        return fail(str(error))
    if lanes != lanes_ff:
        return fail("the SS and FF tables name other lanes")

    figures(trim, trim.ss, trim.ff, "as routed" if not args.verify else "after the swaps")
    if args.verify:
        return verify(trim, args)
    if not (args.candidates_ss and args.candidates_ff and args.below and args.swaps):
        return fail("--candidates-ss, --candidates-ff, --below and --swaps are needed to choose swaps")

    try:
        slow = read_candidates(args.candidates_ss)
        fast = read_candidates(args.candidates_ff)
        below = read_below(args.below)
        hold = Paths(trim, args.hold_paths, "hold")
        setup = Paths(trim, args.setup_paths, "setup")
    except (OSError, ValueError) as error:
        return fail(str(error))
    if slow.keys() != fast.keys():
        return fail("the SS and FF candidate tables differ in their trials")

    # Each cell with the clock pins below it and its flavours' changes at SS and FF
    cells = {}
    for (cell, other), (master, count, mean, low, high, slew) in slow.items():
        if slew > args.max_slew:
            continue
        if cell not in below:
            return fail(f"{cell} has trials but no clock pins below it")
        members = numpy.array(sorted({trim.node(pin) for pin in below[cell]}), dtype=int)
        entry = cells.setdefault(cell, {"master": master, "members": members, "flavours": {}})
        entry["flavours"][other] = (mean, fast[(cell, other)][2])
    above = {}
    for cell, entry in cells.items():
        for member in entry["members"]:
            above.setdefault(int(member), []).append(cell)

    shift_ss = numpy.zeros(len(trim.pins))
    shift_ff = numpy.zeros(len(trim.pins))
    early, late = args.early_derate, args.late_derate
    hold_floor = min(args.hold_floor, hold.worst(shift_ff, early, late))
    setup_floor = min(args.setup_floor, setup.worst(shift_ss, early, late))
    print(f"clock_trim: {hold.slack.size} hold paths at FF, worst {hold.worst(shift_ff, early, late):.1f} ps,"
          f" floor {hold_floor:.1f} ps; {setup.slack.size} setup paths at SS, worst"
          f" {setup.worst(shift_ss, early, late):.1f} ps, floor {setup_floor:.1f} ps")

    ss = trim.ss.copy()
    ff = trim.ff.copy()
    chosen = {}
    for _ in range(args.max_swaps):
        steps = trim.steps(ff)
        worst_step = steps.max()
        cost = trim.cost(ss)
        if worst_step > args.neighbour_aim:
            pair = int(numpy.argmax(steps))
            ends = {int(trim.first[pair]), int(trim.second[pair])}
        else:
            ends = {int(numpy.argmax(ss)), int(numpy.argmin(ss))}
        best = None
        for end in ends:
            for cell in above.get(int(trim.counted[end]), []):
                entry = cells[cell]
                current = chosen.get(cell, (entry["master"], 0.0, 0.0))
                options = list(entry["flavours"].items())
                if cell in chosen:
                    options.append((entry["master"], (0.0, 0.0)))
                for other, (delta_ss, delta_ff) in options:
                    if other == current[0]:
                        continue
                    trial_shift_ss = shift_ss.copy()
                    trial_shift_ff = shift_ff.copy()
                    trial_shift_ss[entry["members"]] += delta_ss - current[1]
                    trial_shift_ff[entry["members"]] += delta_ff - current[2]
                    trial_ss = trim.ss + trial_shift_ss[trim.counted]
                    trial_ff = trim.ff + trial_shift_ff[trim.counted]
                    if not trim.means_ok(trial_ss, trial_ff):
                        continue
                    if hold.worst(trial_shift_ff, early, late) < hold_floor - 1e-6:
                        continue
                    if setup.worst(trial_shift_ss, early, late) < setup_floor - 1e-6:
                        continue
                    trial_worst = trim.steps(trial_ff).max()
                    if worst_step > args.neighbour_aim:
                        if trial_worst >= worst_step - args.min_gain:
                            continue
                        key = (max(trial_worst, args.neighbour_aim), trim.cost(trial_ss))
                    else:
                        if trial_worst > args.neighbour_aim:
                            continue
                        trial_cost = trim.cost(trial_ss)
                        if trial_cost >= cost - args.min_gain:
                            continue
                        key = (0.0, trial_cost)
                    if best is None or key < best[0]:
                        best = (key, cell, other, delta_ss, delta_ff, trial_shift_ss, trial_shift_ff)
        if best is None:
            break
        _, cell, other, delta_ss, delta_ff, shift_ss, shift_ff = best
        ss = trim.ss + shift_ss[trim.counted]
        ff = trim.ff + shift_ff[trim.counted]
        if other == cells[cell]["master"]:
            del chosen[cell]
        else:
            chosen[cell] = (other, delta_ss, delta_ff)
        print(f"clock_trim: {cell} {cells[cell]['master']} -> {other}, {len(cells[cell]['members'])} clock pins,"
              f" {delta_ss:+.2f} ps at SS, {delta_ff:+.2f} ps at FF; spread {ss.max() - ss.min():.1f} ps,"
              f" steps up to {trim.steps(ff).max():.1f} ps, hold {hold.worst(shift_ff, early, late):.1f} ps,"
              f" setup {setup.worst(shift_ss, early, late):.1f} ps")

    figures(trim, ss, ff, f"foreseen with {len(chosen)} swaps")
    if args.foreseen:
        with open(args.foreseen, "w") as handle:
            handle.write(f"spread {ss.max() - ss.min():.3f}\nsteps {trim.steps(ff).max():.3f}\nswaps {len(chosen)}\n")
    with open(args.swaps, "w") as handle:
        handle.write("# instance\tflavour before\tflavour after (written by scripts/clock_trim.py)\n")
        for cell in sorted(chosen):
            handle.write(f"{cell}\t{cells[cell]['master']}\t{chosen[cell][0]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
