#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

GROUPS = ("trunk buffer", "root gate", "trunk gate", "always-on register")
ROOT_GATES = r"(^|[./])u_gate_\w+[./]u_icg$"


def fail(message):
    print(f"ungated_power: FAIL {message}")
    return 1


# TABLE
# One row a cell: clock, group, instance, cell, pin on the trunk, then internal, switching, leakage
# and total power in W. The last row counts the cells.
def read_table(path):
    rows = []
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 2 and number == len(lines):
            if not fields[1].isdigit() or int(fields[1]) != sum(row["group"] != "unreached root gate" for row in rows):
                raise ValueError(f"{path}: the table ends at {fields[1]} cells against {len(rows)} rows")
            return rows
        if len(fields) != 9:
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
        try:
            power = [float(value) for value in fields[5:]]
        except ValueError:
            raise ValueError(f"{path} line {number}: cannot read '{line}'") from None
        rows.append({"clock": fields[0], "group": fields[1], "instance": fields[2], "cell": fields[3],
                     "pin": fields[4], "internal": power[0], "switching": power[1], "leakage": power[2],
                     "total": power[3]})
    raise ValueError(f"{path} has no end line")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--activity", required=True, help="the idle run's activity, as the power ratio check writes it")
    parser.add_argument("--analyse", help="command that runs a Tcl script in the router")
    parser.add_argument("--table", help="read this table instead of running the router")
    parser.add_argument("--root-gates", default=ROOT_GATES, help="pattern of the root clock gates' instances")
    parser.add_argument("--max-mw", type=float, required=True)
    parser.add_argument("--out", default="build/checks/ungated_power")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    table = args.table
    if table is None:
        if not args.analyse:
            return fail("neither --analyse nor --table is given")
        inputs = [args.netlist, args.lane_netlist, args.spef, args.lane_spef, args.sdc, args.activity]
        missing = [path for path in inputs if not os.path.exists(path)]
        if missing:
            return fail(f"missing input {missing[0]}")
        os.makedirs(args.out, exist_ok=True)
        table = os.path.join(args.out, "trunk.tsv")
        report = os.path.join(args.out, "power.rpt")
        for path in (table, report):
            if os.path.exists(path):
                os.remove(path)
        env = dict(os.environ, POWER_NETLIST=args.netlist, POWER_LANE_NETLIST=args.lane_netlist,
                   POWER_SPEF=args.spef, POWER_LANE_SPEF=args.lane_spef, POWER_SDC=args.sdc,
                   POWER_ACTIVITY=args.activity, POWER_REPORT=report, POWER_PROPAGATED="1",
                   UNGATED_TABLE=table, UNGATED_ROOT_GATES=args.root_gates)
        log = os.path.join(args.out, "trunk.log")
        try:
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(args.analyse) + ["scripts/ungated_power.tcl"],
                                        stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return fail(f"the router ran past {args.timeout} s ({log})")
        if status != 0 or not os.path.exists(table):
            return fail(f"the router run failed ({log})")

        # The idle activity must still name the netlist's nets, as in the power ratio check.
        counts = {word: int(number) for word, number in
                  re.findall(r"^\s*(\w+)\s+(\d+)\s*$", open(report + ".activity").read(), re.M)}
        pins = sum(counts.values())
        share = 1.0 - counts.get("unannotated", pins) / pins if pins else 0.0
        print(f"ungated_power: idle activity on {100 * share:.2f}% of {pins} pins")
        if share < 0.95:
            return fail(f"the idle activity covers only {100 * share:.1f}% of the pins; is it from this netlist?")
    elif not os.path.exists(table):
        return fail(f"missing input {table}")

    try:
        rows = read_table(table)
    except ValueError as error:
        return fail(str(error))

    # The trunk holds only repeaters, clock gates and register clock pins, and every root gate hangs
    # on it. Anything else (a mux, a data pin, a gate that the pattern names below another gate) is
    # a fault of the structure or of the pattern.
    status = 0
    strays = [row for row in rows if row["group"] not in GROUPS]
    for row in strays:
        print(f"ungated_power: FAIL {row['group']} {row['instance']} ({row['cell']}, pin {row['pin']}, {row['clock']})")
        status = 1
    # A table read from a file was sorted by the pattern of its own run, so the pattern is checked again.
    for row in rows:
        named = re.search(args.root_gates, row["instance"]) is not None
        if row["group"] in ("root gate", "trunk gate") and named != (row["group"] == "root gate"):
            print(f"ungated_power: FAIL {row['instance']} is a {row['group']} against '{args.root_gates}'")
            status = 1
    roots = [row for row in rows if row["group"] == "root gate"]
    if not roots:
        return fail(f"no root gate matches '{args.root_gates}'")
    print(f"ungated_power: {len(roots)} root gates: {' '.join(sorted(row['instance'] for row in roots))}")

    # FIGURES
    total = 0.0
    for group in GROUPS:
        for clock in sorted({row["clock"] for row in rows if row["group"] in GROUPS}):
            members = [row for row in rows if row["group"] == group and row["clock"] == clock]
            power = sum(row["total"] for row in members) * 1e3
            switching = sum(row["switching"] for row in members) * 1e3
            print(f"ungated_power: {group}s on {clock}: {len(members)} cells, {power:.3f} mW"
                  f" (wires and pins {switching:.3f} mW)")
        members = [row for row in rows if row["group"] == group]
        power = sum(row["total"] for row in members) * 1e3
        total += power
        print(f"FIGURE ungated_{group.replace(' ', '_').replace('-', '_')}s_mw {power:.3f}")
    verdict = "PASS" if total <= args.max_mw else "FAIL"
    print(f"ungated_power: {verdict} ungated clock power at idle {total:.3f} mW, limit {args.max_mw:.3f} mW")
    print(f"FIGURE ungated_clock_idle_mw {total:.3f}")
    return 1 if verdict == "FAIL" or status else 0


if __name__ == "__main__":
    sys.exit(main())
