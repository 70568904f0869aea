#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Compare the hand-off timing runs with the sign-off report of the same layout.")
parser.add_argument("logs", nargs="+", help="logs of scripts/handoff_check.tcl")
parser.add_argument("--signoff", required=True, help="the sign-off folder of the top (report.json and timing/)")
parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
arguments = parser.parse_args()

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FIGURES = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]
faults = []

# HAND-OFF RUNS
runs = {}
line_format = re.compile(r"^handoff_check: (\w+) (\w+) (\w+) (setup=.*)$")
for log in arguments.logs:
    found = False
    for line in Path(log).read_text().splitlines():
        if match := line_format.match(line):
            mode, corner, variant, fields = match.groups()
            runs[(mode, corner, variant)] = dict(field.split("=") for field in fields.split())
            found = True
    if not found:
        faults.append(f"{log} holds no figures")

# SIGN-OFF
# The worst slacks come from the report's figures, the port paths from each run's endpoint table.
report_path = Path(arguments.signoff) / "report.json"
if not report_path.is_file():
    sys.exit(f"handoff_compare: FAIL no sign-off report {report_path}")
report = json.loads(report_path.read_text())
if report.get("verdict") != "PASS":
    faults.append(f"the sign-off report says {report.get('verdict')}, not PASS")
figures = report.get("figures", {})


def port_slacks(mode, corner):
    table = Path(arguments.signoff) / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not table.is_file():
        faults.append(f"no endpoint table {table}")
        return {}
    rows = [line.split("\t") for line in table.read_text().splitlines()]
    ports = {row[1] for row in rows if row[0] == "port"}
    worst = {}
    for row in rows:
        if row[0] != "slack":
            continue
        side = "setup" if row[1] == "max" else "hold"
        slack = float(row[4]) * 1000
        for kind, hit in (("input", row[6] in ports), ("output", row[3] == "1")):
            if hit:
                key = f"{kind}_{side}"
                worst[key] = min(worst.get(key, slack), slack)
    return worst


print(f"{'mode':6} {'corner':8} {'figure':13} {'sign-off':>10} {'lane view':>10} {'diff':>7} {'flat':>10}")
compared = 0
for mode in arguments.modes:
    for corner in arguments.corners:
        if (mode, corner, "lib") not in runs:
            faults.append(f"no hand-off run of {mode} at {corner} through the lane's view")
            continue
        signoff = port_slacks(mode, corner)
        for side in ("setup", "hold"):
            name = f"{side}_slack_{mode}_{CORNERS[corner]}_ns"
            if name in figures:
                signoff[side] = figures[name] * 1000
            else:
                faults.append(f"sign-off report has no {name}")
        for figure in FIGURES:
            ours = runs[(mode, corner, "lib")].get(figure, "NA")
            flat = runs.get((mode, corner, "flat"), {}).get(figure, "NA")
            reference = signoff.get(figure)
            if ours == "NA" or reference is None:
                faults.append(f"{mode} {corner} {figure}: no figure to compare")
                continue
            difference = float(ours) - reference
            compared += 1
            if abs(difference) > arguments.tolerance:
                faults.append(f"{mode} {corner} {figure}: {float(ours):.3f} ps against sign-off's {reference:.3f} ps")
            print(f"{mode:6} {corner:8} {figure:13} {reference:10.3f} {float(ours):10.3f} {difference:7.3f} {flat:>10}")

for fault in faults:
    print(f"handoff_compare: {fault}")
print(f"handoff_compare: {'FAIL' if faults else 'pass'}, {compared} figures within {arguments.tolerance} ps of sign-off, "
      f"{len(faults)} faults")
sys.exit(1 if faults else 0)
