#!/usr/bin/env python3
"""Read an equivalence report (report.json of eqcheck) and fail unless it says what is asked.

  report.py proof REPORT
      Passes only on a decided proof: verdict EQUIVALENT with exit 0 and a checked certificate,
      every comparable point compared, no difference, no truncated list and no reason given.
  report.py differ REPORT
      For two netlists that differ, register by register: passes only on verdict NOT-EQUIVALENT
      with exit 1, every register paired (no reason, no unmatched register, no note) and every
      failing point that was found listed. Prints the cell of each failing point, one a line.
      Points that the sweep left undecided are counted on stderr: the list is complete only
      once a proof with the listed registers cut decides the rest, which the caller runs.

Anything missing, unknown or out of place in the report fails.
"""
import json
import sys


def fail(path, message):
    sys.exit(f"equivalence report {path}: FAIL {message}")


def field(report, path, *keys):
    value = report
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            fail(path, f"no {'.'.join(keys)}")
        value = value[key]
    return value


def proof(report, path):
    verdict = field(report, path, "verdict")
    if verdict != "EQUIVALENT" or field(report, path, "exit_code") != 0 or field(report, path, "end") != "pass":
        fail(path, f"verdict {verdict}, exit {report.get('exit_code')}, end {report.get('end')}: "
                   f"{report.get('why', '')}")
    if field(report, path, "reasons"):
        fail(path, f"reasons given: {report['reasons']}")
    comparison = field(report, path, "comparison")
    comparable = field(report, path, "comparison", "compare_points_comparable")
    compared = field(report, path, "comparison", "compare_points_compared")
    if compared != comparable or comparable <= 0:
        fail(path, f"{compared} of {comparable} comparable points compared")
    if field(report, path, "comparison", "differences_found") != 0 or comparison.get("differences"):
        fail(path, "differences listed under an EQUIVALENT verdict")
    if field(report, path, "comparison", "differences_truncated") is not False:
        fail(path, "the list of differences is truncated")
    claim = field(report, path, "claim")
    if "certificate" not in claim:
        fail(path, f"the claim names no checked certificate: {claim[:200]}")
    print(f"equivalence report {path}: proved, {compared} points compared")


def differ(report, path):
    verdict = field(report, path, "verdict")
    if verdict != "NOT-EQUIVALENT" or field(report, path, "exit_code") != 1:
        fail(path, f"verdict {verdict}, exit {report.get('exit_code')}: {report.get('why', '')}")
    reasons = field(report, path, "reasons")
    if reasons:
        fail(path, "reasons given: " + "; ".join(f"{item.get('code')}: {item.get('detail')}" for item in reasons))
    diagnosis = field(report, path, "diagnosis")
    unmatched = field(report, path, "diagnosis", "unmatched")
    if unmatched:
        fail(path, f"{len(unmatched)} registers without partner, such as {unmatched[0]}")
    notes = field(report, path, "diagnosis", "notes")
    if notes:
        fail(path, "notes: " + "; ".join(notes))
    if field(report, path, "diagnosis", "open"):
        fail(path, f"points left open: {diagnosis['open'][:5]}")
    failing = field(report, path, "diagnosis", "failing")
    found = field(report, path, "diagnosis", "failing_found")
    if found != len(failing):
        fail(path, f"{found} failing points found and {len(failing)} listed: the list is truncated")
    if not failing:
        fail(path, "NOT-EQUIVALENT with no failing point listed")
    cells = set()
    for point in failing:
        golden = point.get("golden")
        if not golden or ":" not in golden or point.get("candidate") != golden:
            fail(path, f"a failing point names no pin of one paired register: {point}")
        cells.add(golden.rsplit(":", 1)[0])
    undecided = field(report, path, "diagnosis", "undecided")
    if not isinstance(undecided, int) or undecided < 0:
        fail(path, f"undecided count {undecided!r}")
    for cell in sorted(cells):
        print(cell)
    print(f"equivalence report {path}: {len(failing)} failing points on {len(cells)} registers, "
          f"{undecided} points undecided by the sweep", file=sys.stderr)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("proof", "differ"):
        sys.exit(__doc__.strip())
    path = sys.argv[2]
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(path, f"unreadable: {error}")
    if not isinstance(report, dict):
        fail(path, "not an object")
    {"proof": proof, "differ": differ}[sys.argv[1]](report, path)


if __name__ == "__main__":
    main()
