#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

BENCH = "tests/xprop/stap_xprop_tb.sv"


def run(label, files, args):
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        print(f"x_after_reset: {label}: FAIL missing input {missing[0]}")
        return False
    out = os.path.join(args.out, label)
    os.makedirs(out, exist_ok=True)
    log_path = os.path.join(out, "x_after_reset.log")
    command = shlex.split(args.simulate) + ["--out", out, "--top", "stap_xprop_tb", args.bench] + files
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"x_after_reset: {label}: FAIL the simulation ran past {args.timeout} s ({log_path})")
        return False
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith("unknown:") or "control outputs unknown" in line:
            print(f"x_after_reset: {label}: {line}")
    verdict = [line for line in lines if line in ("XPROP PASS", "XPROP FAIL")]
    if status != 0 or verdict != ["XPROP PASS"]:
        print(f"x_after_reset: {label}: FAIL (simulator exit {status}, see {log_path})")
        for line in lines[-8:]:
            print(f"    {line}")
        return False
    print(f"x_after_reset: {label}: passed")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", metavar="DESIGN_JSON", help="run the RTL that the design description lists")
    parser.add_argument("--bench", default=BENCH, help="the bench that holds the design in reset and watches its outputs")
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("TOP", "LANE"),
                        help="run a top netlist with the lane netlist")
    parser.add_argument("--simulate", required=True, help="command that runs the simulator")
    parser.add_argument("--out", default="build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if not args.rtl and not args.netlist:
        parser.error("give --rtl, --netlist or both")

    results = []
    if args.rtl:
        if not os.path.exists(args.rtl):
            print(f"x_after_reset: FAIL missing input {args.rtl}")
            return 1
        design = json.load(open(args.rtl))
        models = [macro["model"] for macro in design.get("macros") or [] if macro["model"] not in design["files"]]
        results.append(run("rtl", design["files"] + models, args))
    models = ["tests/models/fakeram_256x64.v", "tests/models/fakeregfile_64x64.v"]
    for top, lane in args.netlist:
        label = os.path.splitext(os.path.basename(top))[0]
        results.append(run(label, [top, lane] + models, args))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
