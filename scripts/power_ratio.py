#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

RUNS = ("workload", "quarter", "idle")
LIMITS = {"idle": 0.12, "quarter": 0.40}      # share of full-load standard-cell power
CORE_PERIOD_PS = 1017.0
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    print(f"power_ratio: FAIL {message}")
    return 1


def run_command(command, log_path, timeout, env=None):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env).returncode
    except subprocess.TimeoutExpired:
        return None


# SAIF
# The simulator's SAIF names nets only, so each net's activity is given to every pin on it.
def saif_tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()])+', text)


def read_saif(path):
    tokens = saif_tokens(open(path).read())
    duration = None
    nets = {}
    stack = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "DURATION":
                duration = float(tokens[position + 2])
            if keyword == "INSTANCE":
                stack.append(re.sub(r"\\(.)", r"\1", tokens[position + 2]))
                position += 3
                continue
            if keyword == "NET":
                position += 2
                while tokens[position] == "(":
                    name = re.sub(r"\\(.)", r"\1", tokens[position + 1])
                    values = {}
                    position += 2
                    while tokens[position] == "(":
                        values[tokens[position + 1]] = float(tokens[position + 2])
                        position += 4
                    position += 1
                    scope = [level for level in stack if level is not None][2:]
                    nets["/".join(scope + [name])] = values
                position += 1
                continue
            stack.append(None)
            position += 2
            continue
        if token == ")" and stack:
            stack.pop()
        position += 1
    if not duration:
        raise ValueError(f"{path} has no duration")
    return duration, nets


def write_activity(saif_path, tcl_path, known_nets):
    duration, nets = read_saif(saif_path)
    groups = {}
    used = 0
    for name, values in nets.items():
        if name not in known_nets:
            continue
        high = values.get("T1", 0.0)
        low = values.get("T0", 0.0)
        activity = values.get("TC", 0.0) * CORE_PERIOD_PS / duration
        duty = high / (high + low) if high + low > 0 else 0.5
        groups.setdefault((f"{activity:.6g}", f"{duty:.4g}"), []).append(name)
        used += 1
    with open(tcl_path, "w") as tcl:
        for (activity, duty), names in sorted(groups.items()):
            listed = " ".join("{" + name + "}" for name in names)
            tcl.write(f"set_power_activity -pins [get_pins -of_objects [get_nets [list {listed}]]] "
                      f"-activity {activity} -duty {duty} -clock core_clk\n")
    return duration, used, len(nets)


# NETLIST NETS
def netlist_nets(path, module, prefix=""):
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {module} in {path}")
    names = set()
    for net in re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", match.group(1)):
        net = net.strip()
        names.add(prefix + (net[1:] if net.startswith("\\") else net))
    return names


def read_power(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            figures[fields[0]] = {"internal": float(fields[1]), "switching": float(fields[2]),
                                  "leakage": float(fields[3]), "total": float(fields[4])}
    missing = [group for group in GROUPS if group not in figures]
    if missing:
        raise ValueError(f"{path} has no {', '.join(missing)} line")
    return figures


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--spef", required=True, help="top parasitics")
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--sdc", default="constraints/stap_func.sdc")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", nargs="*", help="testbench files, default the design description's")
    parser.add_argument("--simulate", required=True, help="command that runs the simulator")
    parser.add_argument("--analyse", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--ideal-clocks", action="store_true", help="for a netlist without a clock tree")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--max-idle-ratio", type=float, help="a release's own idle share, below the specification's")
    parser.add_argument("--max-quarter-ratio", type=float, help="a release's own quarter-load share")
    parser.add_argument("--max-full-mw", type=float, help="a release's own full-load standard-cell power")
    args = parser.parse_args()

    inputs = [args.netlist, args.lane_netlist, args.spef, args.lane_spef, args.sdc, args.design]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        return fail(f"missing input {missing[0]}")
    design = json.load(open(args.design))
    # The lane's own entry names its RTL, which the netlist runs replace by the lane netlist.
    macros = design.get("macros") or []
    rtl_models = [macro["model"] for macro in macros if macro["model"] not in design["files"]]
    models = [macro["model"] for macro in macros if macro["name"] != "stap_cov_lane"]
    bench = args.bench or design["bench"]["files"]
    bench_top = design["bench"]["top"]
    plusargs = {}
    for words in design["bench"]["plusargs"]:
        for run in RUNS:
            if f"+test={run}" in words.split() and run not in plusargs:
                plusargs[run] = words.split()
    absent = [run for run in RUNS if run not in plusargs]
    if absent:
        return fail(f"the design description has no {', '.join(absent)} run")

    known_nets = netlist_nets(args.netlist, "stap")
    for lane in ("u_lane0", "u_lane1"):
        known_nets |= netlist_nets(args.lane_netlist, "stap_cov_lane", lane + "/")
    simulate = shlex.split(args.simulate)
    power = {}
    for run in RUNS:
        folder = os.path.join(args.out, run)
        os.makedirs(folder, exist_ok=True)

        # The RTL run gives the window that the testbench names for power.
        log_path = os.path.join(folder, "rtl.log")
        status = run_command(simulate + ["--out", os.path.join(folder, "rtl"), "--top", bench_top]
                             + design["files"] + rtl_models + bench + plusargs[run], log_path, args.timeout)
        text = open(log_path).read()
        window = dict(re.findall(r"^FIGURE power_(from|to)_ns (\S+)$", text, re.M))
        if status != 0 or "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text or len(window) != 2:
            return fail(f"{run}: the RTL run did not pass or gave no power window ({log_path})")
        start, stop = float(window["from"]), float(window["to"])

        # The netlist runs to the end of the window and is cut off there.
        saif = os.path.join(folder, "activity.saif")
        log_path = os.path.join(folder, "netlist.log")
        sim_folder = os.path.join(folder, "netlist")
        status = run_command(simulate + ["--out", sim_folder, "--top", bench_top, "--activity", saif,
                                         "--activity-scope", f"{bench_top}.dut", "--from", str(start), "--stop", str(stop),
                                         args.netlist, args.lane_netlist] + models + bench + plusargs[run],
                             log_path, args.timeout)
        ended = open(os.path.join(sim_folder, "status.txt")).read() if os.path.exists(os.path.join(sim_folder, "status.txt")) else ""
        text = open(log_path).read()
        if "timeout" not in ended or "BENCH FAIL" in text or not os.path.exists(saif):
            return fail(f"{run}: the netlist run did not reach {stop} ns cleanly ({log_path})")
        activity_tcl = os.path.join(folder, "activity.tcl")
        duration, used, listed = write_activity(saif, activity_tcl, known_nets)
        if abs(duration / 1000.0 - (stop - start)) > 1.0:
            return fail(f"{run}: the activity covers {duration / 1000.0:.1f} ns, not the window of {stop - start:.1f} ns")
        print(f"power_ratio: {run}: {start:.1f} to {stop:.1f} ns, {used} of {listed} simulated nets matched")

        # Power at the typical corner.
        report = os.path.join(folder, "power.rpt")
        env = dict(os.environ, POWER_NETLIST=args.netlist, POWER_LANE_NETLIST=args.lane_netlist,
                   POWER_SPEF=args.spef, POWER_LANE_SPEF=args.lane_spef, POWER_SDC=args.sdc,
                   POWER_ACTIVITY=activity_tcl, POWER_REPORT=report,
                   POWER_PROPAGATED="0" if args.ideal_clocks else "1")
        if os.path.exists(report):
            os.remove(report)
        status = run_command(shlex.split(args.analyse) + ["scripts/power_ratio.tcl"], os.path.join(folder, "power.log"),
                             args.timeout, env)
        if status != 0 or not os.path.exists(report):
            return fail(f"{run}: power analysis failed ({os.path.join(folder, 'power.log')})")
        power[run] = read_power(report)

        # As in sign-off, the simulation must give the activity of 95% of the pins.
        counts = {word: int(number) for word, number in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", open(report + ".activity").read(), re.M)}
        pins = sum(counts.values())
        share = 1.0 - counts.get("unannotated", pins) / pins if pins else 0.0
        print(f"power_ratio: {run}: activity on {100 * share:.2f}% of {pins} pins")
        if share < 0.95:
            return fail(f"{run}: the simulation gives activity to only {100 * share:.1f}% of the pins")

    # FIGURES
    # Standard-cell power leaves out the memories, whose views carry no real
    # power data, so their figures are estimates.
    status = 0
    cells = {}
    for run in RUNS:
        groups = power[run]
        cells[run] = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock", "Pad")) * 1e3
        print(f"FIGURE power_{run}_cells_mw {cells[run]:.3f}")
        print(f"FIGURE power_{run}_clock_mw {groups['Clock']['total'] * 1e3:.3f}")
        print(f"FIGURE power_{run}_leakage_mw {(groups['Total']['leakage'] - groups['Macro']['leakage']) * 1e3:.3f}")
        print(f"FIGURE power_{run}_sram_estimate_mw {groups['Macro']['total'] * 1e3:.3f}")
    if cells["workload"] <= 0:
        return fail("no standard-cell power at full load")
    release = {"idle": args.max_idle_ratio, "quarter": args.max_quarter_ratio}
    for run, limit in LIMITS.items():
        ratio = cells[run] / cells["workload"]
        print(f"FIGURE power_{run}_ratio {ratio:.4f}")
        if ratio > limit:
            print(f"power_ratio: FAIL {run} is {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}%")
            status = 1
        if release[run] is not None:
            word = "FAIL" if ratio > release[run] else "PASS"
            print(f"power_ratio: {word} {run} is {100 * ratio:.2f}% of full load, release limit {100 * release[run]:.1f}%")
            status |= word == "FAIL"
    if args.max_full_mw is not None:
        word = "FAIL" if cells["workload"] > args.max_full_mw else "PASS"
        print(f"power_ratio: {word} full-load standard-cell power {cells['workload']:.3f} mW, release limit {args.max_full_mw:.2f} mW")
        status |= word == "FAIL"
    print(f"power_ratio: {'FAILED' if status else 'passed'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
