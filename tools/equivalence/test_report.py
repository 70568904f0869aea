#!/usr/bin/env python3
"""Runs the report reader (report.py) on reports written here, good and bad, and fails unless
each good one passes and each bad one fails. The bad ones include reports like those that a
four-thread comparison of the unpaired 1.0 and 1.1 netlists gave: inconclusive with registers
without partner, and 602 failing points of which 16 were listed."""
import json
import pathlib
import subprocess
import sys
import tempfile

READER = pathlib.Path(__file__).with_name("report.py")
POINT = "u_a.r[{}]$_DFF_P_:data"
UNMATCHED = [{"design": "candidate", "register": "u_a.new$_DFF_P_", "cause": "no partner"}]


def differ(**changes):
    report = {
        "verdict": "NOT-EQUIVALENT", "exit_code": 1, "end": "fail", "why": "the designs differ", "reasons": [],
        "comparison": {"compare_points_comparable": 40, "compare_points_compared": 40,
                       "differences_found": 2, "differences_truncated": False},
        "diagnosis": {"checked": False, "failing_found": 2, "undecided": 0, "unmatched": [], "open": [], "notes": [],
                      "failing": [{"golden": POINT.format(i), "candidate": POINT.format(i), "values": [0, 1]}
                                  for i in range(2)]}}
    return apply(report, "diagnosis", changes)


def proof(**changes):
    report = {
        "verdict": "EQUIVALENT", "exit_code": 0, "end": "pass", "why": "", "reasons": [],
        "claim": "the Lean checker accepted the certificate of mode strict, register by register",
        "comparison": {"compare_points_comparable": 40, "compare_points_compared": 40,
                       "differences_found": 0, "differences_truncated": False, "differences": []}}
    return apply(report, "comparison", changes)


def apply(report, section, changes):
    for key, value in changes.items():
        if key.startswith("in_"):
            report[section][key[3:]] = value
        else:
            report[key] = value
    return report


# name: (mode, report, whether it passes, lines printed when it passes)
CASES = {
    "differ_pass": ("differ", differ(), True, 2),
    "differ_pass_undecided": ("differ", differ(in_undecided=4926), True, 2),
    "differ_fail_inconclusive_unpaired": ("differ", differ(
        verdict="INCONCLUSIVE", exit_code=2, end="not_checked",
        reasons=[{"code": "unmatched-registers", "detail": "a register's pin rests on a register without partner"}],
        in_unmatched=UNMATCHED, in_undecided=4568,
        in_notes=["6 points rest on registers without partner and were not compared in full"]), False, 0),
    "differ_fail_truncated_unpaired": ("differ", differ(
        reasons=[{"code": "unmatched-registers", "detail": "names do not pair all registers"}],
        in_failing_found=602, in_unmatched=UNMATCHED, in_notes=["2408 registers have no partner"]), False, 0),
    "differ_fail_truncated": ("differ", differ(in_failing_found=3), False, 0),
    "differ_fail_unmatched": ("differ", differ(in_unmatched=UNMATCHED), False, 0),
    "differ_fail_note": ("differ", differ(in_notes=["only the points near the first difference were looked at"]), False, 0),
    "differ_fail_open": ("differ", differ(in_open=[POINT.format(2)]), False, 0),
    "differ_fail_no_undecided_count": ("differ", differ(in_undecided=None), False, 0),
    "differ_fail_equivalent": ("differ", proof(), False, 0),
    "differ_fail_port": ("differ", differ(in_failing=[{"golden": "out[0]", "candidate": "out[0]"}], in_failing_found=1),
                         False, 0),
    "proof_pass": ("proof", proof(), True, 1),
    "proof_fail_inconclusive": ("proof", proof(verdict="INCONCLUSIVE", exit_code=2, end="not_checked"), False, 0),
    "proof_fail_different": ("proof", differ(), False, 0),
    "proof_fail_short": ("proof", proof(in_compare_points_compared=39), False, 0),
    "proof_fail_truncated": ("proof", proof(in_differences_truncated=True), False, 0),
    "proof_fail_no_certificate": ("proof", proof(claim=""), False, 0),
    "proof_fail_reasons": ("proof", proof(reasons=[{"code": "unmatched-registers", "detail": "x"}]), False, 0),
    "proof_fail_unparsable": ("proof", None, False, 0),
}


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (mode, report, passes, lines) in CASES.items():
            path = pathlib.Path(folder) / f"{name}.json"
            path.write_text('{"verdict": "EQUIVALENT", "exit_code": 0' if report is None else json.dumps(report))
            result = subprocess.run([sys.executable, str(READER), mode, str(path)], capture_output=True, text=True)
            printed = len(result.stdout.splitlines())
            right = (result.returncode == 0) == passes and (not passes or printed == lines)
            if not passes and "FAIL" not in result.stderr:
                right = False
            failures += not right
            print(f"equivalence report test {name}: {'ok' if right else 'WRONG'} "
                  f"(exit {result.returncode}, {printed} lines) {result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ''}")
    print(f"equivalence report test: {len(CASES) - failures} of {len(CASES)} right")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
