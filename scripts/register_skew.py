#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import statistics
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
SPARE_CELLS = r"(^|/)spare_r\d\dc\d\d_\w+$"


def fail(message):
    print(f"register_skew: FAIL {message}")
    return 1


def plain(name):
    return name.replace("\\", "")


# TABLE
# One row a register clock pin: clock, pin, cell, late and early rising arrival in ps. The last row
# counts them and names the lane instances.
def read_table(path):
    rows = []
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 3 and number == len(lines):
            if not fields[1].isdigit() or int(fields[1]) != len(rows):
                raise ValueError(f"{path}: the table ends at {fields[1]} pins against {len(rows)} rows")
            return rows, fields[2].split(",")
        try:
            clock, pin, cell, late, early = fields
            rows.append({"clock": clock, "pin": plain(pin), "instance": plain(pin).rsplit("/", 1)[0],
                         "cell": cell, "late": float(late), "early": float(early)})
        except ValueError:
            raise ValueError(f"{path} line {number}: cannot read '{line}'") from None
    raise ValueError(f"{path} has no end line")


def lane_instances(netlist, module):
    return re.findall(rf"^\s*{module}\s+(\S+)\s*\(", open(netlist).read(), re.M)


def run_router(args, corner, spef, lane_spef):
    lanes = lane_instances(args.netlist, args.lane_module)
    if not lanes:
        raise ValueError(f"{args.netlist} has no instance of {args.lane_module}")
    table = os.path.join(args.out, f"arrivals_{CORNERS[corner]}.tsv")
    log = os.path.join(args.out, f"arrivals_{CORNERS[corner]}.log")
    env = dict(os.environ, SKEW_NETLIST=args.netlist, SKEW_LANE_NETLIST=args.lane_netlist, SKEW_SPEF=spef,
               SKEW_LANE_SPEF=lane_spef, SKEW_SDC=args.sdc, SKEW_CORNER=corner, SKEW_TABLE=table,
               SKEW_LANES=" ".join(lanes), SKEW_LANE_MODULE=args.lane_module)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(args.analyse) + ["scripts/register_skew.tcl"], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise ValueError(f"the {CORNERS[corner]} run took over {args.timeout} s ({log})")
    if status != 0 or not os.path.exists(table):
        raise ValueError(f"the {CORNERS[corner]} run failed ({log})")
    return table


PENDING = {}


# A miss whose key stands in the pending list is reported as pending, with the list's reason, and a
# key listed for a figure that meets its limit fails, since the row must then go.
def verdict(value, limit, key=None):
    if limit is None:
        return "REPORT", "no limit"
    met = value <= limit
    if key in PENDING:
        if met:
            return "FAIL", f"limit {limit:.1f} ps met, so the pending row {key} must go"
        return "PENDING", f"limit {limit:.1f} ps, pending as {key}: {PENDING[key]}"
    return ("PASS" if met else "FAIL"), f"limit {limit:.1f} ps"


def read_pending(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise ValueError(f"{path} line {number}: a key and a reason are needed")
        rows[fields[0]] = fields[1].strip()
    return rows


# The spares that a metal-only ECO took into use, from the cell lines of its record. They count as
# the function's own cells.
def spares_in_use(path):
    if not path:
        return set()
    names = {line.split("\t")[1] for line in open(path) if line.startswith("cell\t")}
    if not names:
        raise ValueError(f"{path} names no spare in use")
    return names


# Memory clock pins, lockup latches and spare cells are left out of the register sets. A spare
# cell's clock is tied low, so one in the table is clocked and fails, unless an ECO took it into
# use, when it counts as any register or latch.
def register_set(rows, memories, lockups, spares, in_use=frozenset()):
    left = {"memory clock pins": [], "spare cells": [], "lockup latches": []}
    registers = []
    for row in rows:
        if any(fnmatch.fnmatch(row["cell"], pattern) for pattern in memories):
            left["memory clock pins"].append(row)
        elif re.search(spares, row["instance"]) and row["instance"] not in in_use:
            left["spare cells"].append(row)
        elif any(fnmatch.fnmatch(row["cell"], pattern) for pattern in lockups):
            left["lockup latches"].append(row)
        else:
            registers.append(row)
    return registers, left


def report_set(corner, registers, left, lanes):
    clocks = sorted({row["clock"] for row in registers})
    print(f"register_skew: {corner}, {len(registers)} register clock pins of {' and '.join(clocks)}, lanes"
          f" {' '.join(lanes)}; left out {', '.join(f'{len(rows)} {kind}' for kind, rows in left.items())}")
    clocked = left["spare cells"]
    if clocked:
        return fail(f"{len(clocked)} spare cells are clocked at {corner}, {clocked[0]['pin']} first")
    return 0


# SCAN NEIGHBOURS
# Consecutive flops of every chain, the lanes' chains once in each lane. A lockup latch ends a
# pair, because it gives the step half a cycle of hold.
def read_chains(path):
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "kind"]:
        raise ValueError(f"{path} has no header line 'chain position instance kind'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit() or fields[3] not in ("flop", "lockup", "block"):
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
        chains.setdefault(fields[0], []).append((int(fields[1]), plain(fields[2]), fields[3]))
    return {name: [entry[1:] for entry in sorted(entries)] for name, entries in chains.items()}


def neighbour_pairs(chains, lane_chains, lanes):
    pairs = []
    lockups = 0
    for prefix, source in [("", chains)] + [(lane + "/", lane_chains) for lane in lanes]:
        for entries in source.values():
            for (first, first_kind), (second, second_kind) in zip(entries, entries[1:]):
                if first_kind == "flop" and second_kind == "flop":
                    pairs.append((prefix + first, prefix + second))
                elif "lockup" in (first_kind, second_kind):
                    lockups += 1
    return pairs, lockups


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the top's netlist as sign-off wrote it")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-module", default="stap_cov_lane")
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--lane-spef-ss", required=True)
    parser.add_argument("--spef-ff", help="needed for the scan neighbours")
    parser.add_argument("--lane-spef-ff")
    parser.add_argument("--sdc", required=True, help="functional mode constraints")
    parser.add_argument("--analyse", help="command that runs a Tcl script in the router")
    parser.add_argument("--table-ss", help="read this SS table instead of running the router")
    parser.add_argument("--table-ff", help="read this FF table instead of running the router")
    parser.add_argument("--chains", help="the top's scan chain order")
    parser.add_argument("--lane-chains", help="the lane's scan chain order")
    parser.add_argument("--memories", default="fakeram* fakeregfile*", help="cells whose clock pins are left out")
    parser.add_argument("--lockups", default="DLL*", help="lockup latch cells, left out")
    parser.add_argument("--spares", default=SPARE_CELLS, help="pattern of the spare cells' instance names")
    parser.add_argument("--designed-arrival-ps", type=float, required=True,
                        help="the designed register arrival at SS, without derates")
    parser.add_argument("--designed-tolerance-ps", type=float, required=True,
                        help="how far the core_clk mean at SS may lie from the designed arrival")
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--max-mean-ps", type=float, required=True)
    parser.add_argument("--max-cfg-skew-ps", type=float)
    parser.add_argument("--max-cfg-mean-ps", type=float)
    parser.add_argument("--max-neighbour-ps", type=float)
    parser.add_argument("--pending", help="the project's pending list; its rows nominal_register_skew and"
                        " scan_neighbour_skew mark those misses as pending")
    parser.add_argument("--in-use", help="a layout ECO's record of the top's spares in use")
    parser.add_argument("--out", default="build/checks/skew")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        in_use = spares_in_use(args.in_use)
    except (OSError, ValueError) as error:
        return fail(str(error))

    neighbours = args.chains is not None or args.lane_chains is not None
    if neighbours and not (args.chains and args.lane_chains):
        return fail("--chains and --lane-chains go together")
    inputs = [path for path in (args.chains, args.lane_chains, args.table_ss, args.table_ff) if path]
    if args.table_ss is None:
        inputs += [args.netlist, args.lane_netlist, args.spef_ss, args.lane_spef_ss, args.sdc]
    if args.table_ff is None:
        if not (args.spef_ff and args.lane_spef_ff):
            return fail("the FF arrivals need --spef-ff and --lane-spef-ff")
        inputs += [args.netlist, args.lane_netlist, args.spef_ff, args.lane_spef_ff, args.sdc]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        return fail(f"missing input {missing[0]}")
    if (args.table_ss is None or args.table_ff is None) and not args.analyse:
        return fail("no --analyse command to run the router")
    os.makedirs(args.out, exist_ok=True)
    if args.pending:
        try:
            PENDING.update({key: reason for key, reason in read_pending(args.pending).items()
                            if key in ("nominal_register_skew", "scan_neighbour_skew")})
        except (OSError, ValueError) as error:
            return fail(str(error))

    status = 0
    try:
        table = args.table_ss or run_router(args, "slow", args.spef_ss, args.lane_spef_ss)
        rows, lanes = read_table(table)
    except ValueError as error:
        return fail(str(error))
    memories = args.memories.split()
    lockups = args.lockups.split()
    registers, left = register_set(rows, memories, lockups, args.spares, in_use)
    status |= report_set("SS", registers, left, lanes)

    # SPREAD AND MEAN ARRIVAL OF EACH CLOCK AT SS
    limits = {"core_clk": (None, args.max_mean_ps), "cfg_clk": (args.max_cfg_skew_ps, args.max_cfg_mean_ps)}
    means = {}
    for clock, (skew_limit, mean_limit) in limits.items():
        pins = [row for row in registers if row["clock"] == clock]
        if not pins:
            status = fail(f"no register of {clock}")
            continue
        earliest = min(pins, key=lambda row: row["late"])
        latest = max(pins, key=lambda row: row["late"])
        skew = latest["late"] - earliest["late"]
        mean = statistics.fmean(row["late"] for row in pins)
        for lane in lanes:
            inside = [row["late"] for row in pins if row["pin"].startswith(lane + "/")]
            if inside:
                print(f"register_skew: {clock} {lane}: {len(inside)} registers, mean {statistics.fmean(inside):.1f} ps,"
                      f" {min(inside):.1f} to {max(inside):.1f} ps")
        top = [row["late"] for row in pins if not any(row["pin"].startswith(lane + "/") for lane in lanes)]
        if top:
            print(f"register_skew: {clock} top: {len(top)} registers, mean {statistics.fmean(top):.1f} ps,"
                  f" {min(top):.1f} to {max(top):.1f} ps")
        word, limit = verdict(skew, skew_limit)
        if skew_limit is None:
            limit = "judged over both clocks below"
        print(f"register_skew: {word} {clock} spread at SS {skew:.1f} ps ({limit}), {len(pins)} registers,"
              f" earliest {earliest['instance']} {earliest['late']:.1f} ps, latest {latest['instance']} {latest['late']:.1f} ps")
        status |= word == "FAIL"
        word, limit = verdict(mean, mean_limit)
        print(f"register_skew: {word} {clock} mean register arrival at SS {mean:.1f} ps ({limit})")
        status |= word == "FAIL"
        print(f"FIGURE {clock}_nominal_skew_ps {skew:.1f}")
        print(f"FIGURE {clock}_mean_arrival_ps {mean:.1f}")
        means[clock] = mean
    if len(means) < len(limits):
        return 1

    # DESIGNED ARRIVAL AT SS
    # core_clk sets the designed arrival, and cfg_clk must lie within the skew target of it.
    designed = args.designed_arrival_ps
    for clock, tolerance in (("core_clk", args.designed_tolerance_ps), ("cfg_clk", args.max_skew_ps)):
        offset = means[clock] - designed
        word, limit = verdict(abs(offset), tolerance)
        print(f"register_skew: {word} {clock} mean register arrival at SS {means[clock]:.1f} ps, {offset:+.1f} ps from"
              f" the designed {designed:.1f} ps ({limit})")
        status |= word == "FAIL"
        print(f"FIGURE {clock}_designed_offset_ps {offset:.1f}")

    # NOMINAL SKEW AT SS, BOTH CLOCKS
    earliest = min(registers, key=lambda row: row["late"])
    latest = max(registers, key=lambda row: row["late"])
    skew = latest["late"] - earliest["late"]
    word, limit = verdict(skew, args.max_skew_ps, "nominal_register_skew")
    print(f"register_skew: {word} nominal register skew at SS {skew:.1f} ps ({limit}), {len(registers)} registers of both"
          f" clocks, earliest {earliest['clock']} {earliest['instance']} {earliest['late']:.1f} ps, latest"
          f" {latest['clock']} {latest['instance']} {latest['late']:.1f} ps")
    status |= word == "FAIL"
    print(f"FIGURE nominal_register_skew_ps {skew:.1f}")

    # CLOCKS AT FF
    # The cfg_clk registers must arrive within the skew target of the core_clk mean at FF too.
    try:
        table = args.table_ff or run_router(args, "fast", args.spef_ff, args.lane_spef_ff)
        rows, lanes = read_table(table)
    except ValueError as error:
        return fail(str(error))
    registers, left = register_set(rows, memories, lockups, args.spares, in_use)
    status |= report_set("FF", registers, left, lanes)
    means = {}
    for clock in limits:
        pins = [row["late"] for row in registers if row["clock"] == clock]
        if not pins:
            return fail(f"no register of {clock} at FF")
        means[clock] = statistics.fmean(pins)
        print(f"FIGURE {clock}_mean_arrival_ff_ps {means[clock]:.1f}")
    offset = means["cfg_clk"] - means["core_clk"]
    word, limit = verdict(abs(offset), args.max_skew_ps)
    print(f"register_skew: {word} cfg_clk mean register arrival at FF {means['cfg_clk']:.1f} ps, {offset:+.1f} ps from"
          f" the core_clk mean {means['core_clk']:.1f} ps ({limit})")
    status |= word == "FAIL"

    # SCAN NEIGHBOURS AT FF
    if not neighbours:
        print("register_skew: scan neighbours not measured, no chain order given")
        return status
    try:
        chains = read_chains(args.chains)
        lane_chains = read_chains(args.lane_chains)
    except ValueError as error:
        return fail(str(error))
    arrival = {row["instance"]: row["late"] for row in rows}
    pairs, lockups = neighbour_pairs(chains, lane_chains, lanes)
    absent = [name for pair in pairs for name in pair if name not in arrival]
    if absent:
        return fail(f"{len(absent)} chain flops have no clock arrival at FF, {absent[0]} first")
    steps = sorted(((abs(arrival[first] - arrival[second]), first, second) for first, second in pairs), reverse=True)
    worst, first, second = steps[0]
    word, limit = verdict(worst, args.max_neighbour_ps, "scan_neighbour_skew")
    over = sum(step > args.max_neighbour_ps for step, _, _ in steps) if args.max_neighbour_ps is not None else 0
    print(f"register_skew: {word} scan neighbour skew at FF {worst:.1f} ps ({limit}), {len(pairs)} pairs, {over} over,"
          f" worst {first} to {second}; {lockups} steps through lockup latches left out")
    print(f"FIGURE scan_neighbour_skew_ps {worst:.1f}")
    return 1 if status or word == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
