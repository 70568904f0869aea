#!/usr/bin/env python3
"""Read an equivalence report (report.json of eqcheck) and fail unless it says what is asked.

  report.py proof REPORT
      Passes only on a decided proof: verdict EQUIVALENT with exit 0 and a checked certificate,
      every comparable point compared, no difference, no truncated list and no reason given.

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


def main():
    if len(sys.argv) != 3 or sys.argv[1] != "proof":
        sys.exit(__doc__.strip())
    path = sys.argv[2]
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(path, f"unreadable: {error}")
    if not isinstance(report, dict):
        fail(path, "not an object")
    proof(report, path)


if __name__ == "__main__":
    main()
