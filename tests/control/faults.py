#!/usr/bin/env python3
"""Plant faults in copies of the RTL and require the control gate checks to catch each one."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Each fault is a list of (file, pattern, replacement), and every pattern must match exactly once.
# The hold after IDLE rises is margin: every branch register has settled by the edge on which the
# enable flop first sees IDLE high, so no check can tell a shorter hold apart. Those two faults must
# pass every check, and a check that catches one shows that the hold has become necessary.
MARGIN = {"no_hold", "hold_1"}

FAULTS = {
    "no_hold": ("hold term taken out of the enable, so no edge is kept after IDLE rises", [
        ("rtl/stap.sv", r"(control_enable <= [^;]*?) \|\| control_hold != '0", r"\1"),
    ]),
    "hold_1": ("one edge kept after IDLE rises", [
        ("rtl/stap_pkg.sv", r"CONTROL_HOLD_CYCLES = \d+;", "CONTROL_HOLD_CYCLES = 1;"),
    ]),
    "no_clear": ("SAT_COUNT clear term taken out of the enable flop and of the direct open", [
        ("rtl/stap.sv", r"(control_enable <= [^;]*?) \|\| sat_clear;", r"\1;"),
        ("rtl/stap.sv", r"assign control_open = control_enable \|\| sat_clear;", "assign control_open = control_enable;"),
    ]),
    "no_clear_open": ("SAT_COUNT clear term taken out of the direct open only", [
        ("rtl/stap.sv", r"assign control_open = control_enable \|\| sat_clear;", "assign control_open = control_enable;"),
    ]),
    "no_clear_flop": ("SAT_COUNT clear term taken out of the enable flop only", [
        ("rtl/stap.sv", r"(control_enable <= [^;]*?) \|\| sat_clear;", r"\1;"),
    ]),
    "no_wake": ("loader wake term taken out of the enable", [
        ("rtl/stap.sv", r"(control_enable <= [^;]*?) \|\| loader_stay", r"\1"),
    ]),
    "no_reset": ("core reset term taken out of the enable", [
        ("rtl/stap.sv", r"(control_enable <= [^;]*?) \|\| gate_force", r"\1"),
    ]),
    "quiet_runs": ("the sequencer's quiet count runs on while the branch is stopped", [
        ("rtl/stap_seq.sv", r"quiet_count != IDLE_END && count_q\[fill_set_q\] != 3'd0", "quiet_count != IDLE_END"),
    ]),
    "done_gated": ("the first DONE event flop moved behind the control gate", [
        ("rtl/stap.sv", r"always_ff @\(posedge core_clk\) begin(\s+if \(!core_reset_n\) begin\s+idle_seen)",
         r"always_ff @(posedge control_clk) begin\1"),
    ]),
    "bus_ungated": ("the lane bus data register left on the ungated clock", [
        ("rtl/stap.sv", r"always_ff @\(posedge control_clk\) begin(\s+if \(source_valid\) begin\s+lane_snap_data)",
         r"always_ff @(posedge core_clk) begin\1"),
    ]),
}

CHECKS = ["control-trunk", "control-check", "control-directed"]


def copy_tree(root, target, lane_build):
    files = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True).stdout
    names = [name for name in files.decode().split("\0") if name]
    if not names:
        raise RuntimeError("no tracked files")
    for name in names:
        source = root / name
        if source.is_file():
            destination = target / name
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination)
    # The lane is untouched, so its synthesis and timing model are reused.
    shutil.copytree(lane_build, target / "build" / lane_build.name, symlinks=True)


def plant(target, edits):
    for file, pattern, replacement in edits:
        path = target / file
        text = path.read_text()
        changed, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise RuntimeError(f"{file}: the pattern {pattern!r} matched {count} times")
        path.write_text(changed)


def first_failure(log):
    for line in log.splitlines():
        if "FAIL" in line and not line.startswith("control bench:"):
            return line.strip()
    return "failed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-build", required=True, help="build folder of the lane to reuse")
    parser.add_argument("--make", default="make")
    parser.add_argument("--only", action="append", default=[], help="run only these faults")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out).resolve()
    lane_build = Path(args.lane_build).resolve()
    if not (lane_build / "synth.v").is_file():
        print(f"control faults: FAIL no lane netlist in {lane_build}")
        return 1
    chosen = args.only or list(FAULTS)
    unknown = [name for name in chosen if name not in FAULTS]
    if unknown:
        print(f"control faults: FAIL no fault named {unknown[0]}")
        return 1

    status = 0
    rows = []
    for name in ["none"] + chosen:
        description, edits = FAULTS[name] if name != "none" else ("the design as it stands", [])
        target = out / name
        shutil.rmtree(target, ignore_errors=True)
        target.mkdir(parents=True)
        copy_tree(root, target, lane_build)
        try:
            plant(target, edits)
        except RuntimeError as error:
            print(f"control faults: FAIL {name}: {error}")
            return 1

        start = time.monotonic()
        verdicts = {}
        for check in CHECKS:
            result = subprocess.run(args.make.split() + ["--no-print-directory", "-C", str(target), check],
                                    capture_output=True, text=True)
            log = result.stdout + result.stderr
            (target / f"{check}.log").write_text(log)
            verdicts[check] = "pass" if result.returncode == 0 else first_failure(log)
        seconds = time.monotonic() - start

        caught = [check for check in CHECKS if verdicts[check] != "pass"]
        if name == "none":
            verdict = "clean" if not caught else "FAIL, the checks fail without a fault"
        elif name in MARGIN:
            verdict = "passes, as margin must" if not caught else "FAIL, the hold is no longer margin: " + ", ".join(caught)
        else:
            verdict = "caught by " + ", ".join(caught) if caught else "NOT CAUGHT"
        if (name == "none" or name in MARGIN) == bool(caught):
            status = 1
        rows.append((name, description, verdict, seconds))
        print(f"{name:14s} {verdict}  ({seconds:.0f} s)")
        for check in caught:
            print(f"    {check}: {verdicts[check]}")

    print(f"control faults: {len(rows) - 1} faults, {'each as expected' if status == 0 else 'FAILED'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
