#!/usr/bin/env python3
"""Run a control-gate bench once for each plusargs entry and judge every log."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SUMMARY = re.compile(r"^CONTROL SUMMARY (\d+) cycles compared, (\d+) with the control branch stopped")


def judge(log, returncode):
    lines = log.splitlines()
    bench_lines = [line.strip() for line in lines if line.startswith("BENCH ")]
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("CONTROL SUMMARY")]
    failures = [line for line in lines if line.startswith(("CONTROL FAIL", "BENCH FAIL"))]
    if failures:
        return failures[0], None
    if returncode != 0:
        return f"simulator exit code {returncode}", None
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "the bench did not end with BENCH PASS", None
    if len(summaries) != 1 or summaries[0] is None:
        return "no comparison summary", None
    compared, closed = int(summaries[0].group(1)), int(summaries[0].group(2))
    if compared == 0:
        return "no cycle compared", None
    return None, (compared, closed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command, run from the project root")
    parser.add_argument("--design", help="design description whose bench plusargs are run")
    parser.add_argument("--plusargs", action="append", default=[], help="a run's plusargs, instead of the design's")
    parser.add_argument("--period", type=float, help="core clock period in ns, if no design is given")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--require-stopped", action="store_true",
                        help="fail a run in which the control branch never stopped")
    args = parser.parse_args()

    runs = list(args.plusargs)
    period = args.period
    if args.design:
        design = json.loads(Path(args.design).read_text())
        runs += design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    if not runs:
        print("control bench: FAIL no runs given")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    status = 0
    total_start = time.monotonic()
    for words in runs:
        plusargs = shlex.split(words)
        if period is not None:
            plusargs.append(f"+period_ns={period:g}")
        name = ",".join(word.lstrip("+") for word in shlex.split(words)) or "default"
        log_path = out / (re.sub(r"[^A-Za-z0-9=,.-]", "_", name) + ".log")
        start = time.monotonic()
        try:
            result = subprocess.run(shlex.split(args.simulate) + plusargs, capture_output=True, text=True,
                                    timeout=args.timeout)
            log = result.stdout + result.stderr
            reason, figures = judge(log, result.returncode)
        except subprocess.TimeoutExpired as expired:
            log = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            reason, figures = f"time-out after {args.timeout} s", None
        log_path.write_text(log)
        seconds = time.monotonic() - start
        if reason is None and args.require_stopped and figures[1] == 0:
            reason = "the control branch never stopped"
        for line in log.splitlines():
            if line.startswith("CASE "):
                print(f"    {line[5:]}")
        if reason is None:
            print(f"{name:60s} pass  {seconds:5.1f} s  {figures[0]:7d} cycles, {figures[1]:6d} stopped")
        else:
            print(f"{name:60s} FAIL  {seconds:5.1f} s  {reason}")
            status = 1
    print(f"control bench: {len(runs)} runs in {time.monotonic() - total_start:.1f} s, "
          f"{'all passed' if status == 0 else 'FAILED'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
