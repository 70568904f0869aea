#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
from collections import Counter

HOLD_BUFFERS = r"(^|/)hold\d+$"
SPARE_CELLS = r"(^|/)spare_r\d\dc\d\d_\w+$"
CLOCK_PADS = {"leaf": r"(^|/)clock_leaf_pad_\d+$", "branch": r"_branch_delay_\d+$", "trunk": r"_trunk_pad_\d+$"}
ROOT_GATES = r"(^|[./])u_gate_\w+[./]u_icg$"
CLASSES = ("flop data within a branch", "flop data between branches", "memory inputs", "scan inputs", "ports",
           "lane pins", "no timed hold path")


def fail(message):
    print(f"hold_buffers: FAIL {message}")
    return 1


def plain(name):
    return name.replace("\\", "")


# Hold buffers, spare cells and each kind of clock pad of the layout. A name that two patterns
# match would be counted twice, so it stops the check.
def def_instances(path, patterns):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise ValueError(f"{path} has no COMPONENTS section")
    found = {kind: set() for kind in patterns}
    for name in re.findall(r"^\s*- (\S+) \S+", components.group(1), re.M):
        name = plain(name)
        kinds = [kind for kind, pattern in patterns.items() if re.search(pattern, name)]
        if len(kinds) > 1:
            raise ValueError(f"{name} in {path} is named as {' and as '.join(kinds)}")
        for kind in kinds:
            found[kind].add(name)
    return found


# TABLE
# One row a buffer: instance, cell, worst hold slack through it (or none), then start and end of
# that path, each as pin, cell (PORT for a port) and clock branch. The last row counts the buffers.
def read_table(path):
    rows = []
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 2 and number == len(lines):
            if not fields[1].isdigit() or int(fields[1]) != len(rows):
                raise ValueError(f"{path}: the table ends at {fields[1]} buffers against {len(rows)} rows")
            return rows
        try:
            buffer, cell, slack, start, start_cell, start_branch, end, end_cell, end_branch = fields
            rows.append({"buffer": plain(buffer), "cell": cell, "slack": None if slack == "none" else float(slack),
                         "start": plain(start), "start_cell": start_cell, "start_branch": start_branch,
                         "end": plain(end), "end_cell": end_cell, "end_branch": end_branch})
        except ValueError:
            raise ValueError(f"{path} line {number}: cannot read '{line}'") from None
    raise ValueError(f"{path} has no end line")


# CLASSES
# The end decides first. A flop's data pin (or a clock gate's enable) is then sorted by the start:
# a port or a lane pin there names the class, and otherwise the two clock branches are compared.
def classify(row, lane_module, memories):
    if row["slack"] is None:
        return "no timed hold path"
    is_memory = lambda cell: any(fnmatch.fnmatch(cell, pattern) for pattern in memories)
    is_lane = lambda cell: cell == lane_module or cell.startswith(lane_module + "_")
    if row["end_cell"] == "PORT":
        return "ports"
    if is_lane(row["end_cell"]):
        return "lane pins"
    if is_memory(row["end_cell"]):
        return "memory inputs"
    if row["end"].rsplit("/", 1)[-1] == "SI" or row["end_cell"].startswith("DLL"):
        return "scan inputs"
    if row["start_cell"] == "PORT":
        return "ports"
    if is_lane(row["start_cell"]):
        return "lane pins"
    if "unknown" in (row["start_branch"], row["end_branch"]) or "-" in (row["start_branch"], row["end_branch"]):
        raise ValueError(f"{row['buffer']}: no clock branch for {row['start']} or {row['end']}")
    if row["start_branch"] == row["end_branch"]:
        return "flop data within a branch"
    return "flop data between branches"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the final layout")
    parser.add_argument("--netlist", required=True, help="the same layout's netlist as sign-off wrote it")
    parser.add_argument("--spef", required=True, help="its parasitics at the corner")
    parser.add_argument("--sdc", required=True, help="functional mode constraints")
    parser.add_argument("--lane-lib", required=True, help="the lane's timing view at the corner")
    parser.add_argument("--corner", default="fast", choices=("slow", "fast"))
    parser.add_argument("--analyse", help="command that runs a Tcl script in the router")
    parser.add_argument("--table", help="read this table instead of running the router")
    parser.add_argument("--buffers", default=HOLD_BUFFERS, help="pattern of the hold repair's instance names")
    parser.add_argument("--spares", default=SPARE_CELLS, help="pattern of the spare cells' instance names")
    parser.add_argument("--root-gates", default=ROOT_GATES, help="pattern of the root clock gates' instances")
    parser.add_argument("--lane-module", default="stap_cov_lane")
    parser.add_argument("--memories", default="fakeram* fakeregfile*")
    parser.add_argument("--max-total", type=int, required=True)
    parser.add_argument("--out", default="build/checks/hold_buffers")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    inputs = [args.layout] + ([args.table] if args.table else [args.netlist, args.spef, args.sdc, args.lane_lib])
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        return fail(f"missing input {missing[0]}")
    patterns = {"hold buffer": args.buffers, "spare cell": args.spares}
    patterns.update({f"{kind} clock pad": pattern for kind, pattern in CLOCK_PADS.items()})
    try:
        instances = def_instances(args.layout, patterns)
    except ValueError as error:
        return fail(str(error))
    placed = instances["hold buffer"]

    table = args.table
    if table is None:
        if not args.analyse:
            return fail("neither --analyse nor --table is given")
        os.makedirs(args.out, exist_ok=True)
        table = os.path.join(args.out, "paths.tsv")
        log = os.path.join(args.out, "paths.log")
        if os.path.exists(table):
            os.remove(table)
        env = dict(os.environ, HOLD_NETLIST=args.netlist, HOLD_SPEF=args.spef, HOLD_SDC=args.sdc,
                   HOLD_LANE_LIB=args.lane_lib, HOLD_TABLE=table, HOLD_BUFFERS=args.buffers,
                   HOLD_ROOT_GATES=args.root_gates, HOLD_CORNER=args.corner)
        try:
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(args.analyse) + ["scripts/hold_paths.tcl"], stdout=handle,
                                        stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return fail(f"the router ran past {args.timeout} s ({log})")
        if status != 0 or not os.path.exists(table):
            return fail(f"the router run failed ({log})")
    try:
        rows = read_table(table)
    except ValueError as error:
        return fail(str(error))

    # The netlist must be the layout's, buffer for buffer.
    timed = {row["buffer"] for row in rows}
    for row in rows:
        kinds = [kind for kind, pattern in patterns.items() if kind != "hold buffer" and re.search(pattern, row["buffer"])]
        if kinds:
            return fail(f"{row['buffer']} of the table is named as a {kinds[0]}, not as a hold buffer")
    if timed != placed:
        only = sorted(placed - timed) or sorted(timed - placed)
        return fail(f"{len(placed)} hold buffers in {args.layout} against {len(timed)} in the netlist, {only[0]} differs")

    classes = Counter()
    pairs = Counter()
    try:
        for row in rows:
            kind = classify(row, args.lane_module, args.memories.split())
            classes[kind] += 1
            if kind == "flop data between branches":
                pairs[row["start_branch"], row["end_branch"]] += 1
    except ValueError as error:
        return fail(str(error))
    cells = Counter(row["cell"] for row in rows)
    print(f"hold_buffers: {len(rows)} hold buffers in {args.layout}, "
          + ", ".join(f"{count} {cell}" for cell, count in cells.most_common()))
    for kind in CLASSES:
        print(f"hold_buffers: {kind}: {classes[kind]}")
        print(f"FIGURE hold_buffers_{kind.replace(' ', '_')} {classes[kind]}")
    for (start, end), count in pairs.most_common(8):
        print(f"hold_buffers:     between {start} and {end}: {count}")
    # Spare cells and clock pads are counted apart and under no limit.
    pads = {kind: len(instances[f"{kind} clock pad"]) for kind in CLOCK_PADS}
    print(f"hold_buffers: apart from the hold buffers, {len(instances['spare cell'])} spare cells and"
          f" {sum(pads.values())} clock pads ({', '.join(f'{count} {kind}' for kind, count in pads.items())})")
    print(f"FIGURE spare_cells {len(instances['spare cell'])}")
    for kind, count in pads.items():
        print(f"FIGURE clock_pads_{kind} {count}")
    print(f"FIGURE clock_pads {sum(pads.values())}")
    total = len(rows)
    verdict = "PASS" if total <= args.max_total else "FAIL"
    print(f"hold_buffers: {verdict} {total} hold buffers, limit {args.max_total}")
    print(f"FIGURE hold_buffers {total}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
