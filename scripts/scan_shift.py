#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from collections import Counter

SCAN_INPUTS = {"flop": "SI", "lockup": "D", "block": "scan_in"}
SCAN_OUTPUTS = {"flop": "QN", "lockup": "Q", "block": "scan_out"}
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"spare_r\d\dc\d\d_\w+")


# NETLIST READING
def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, module):
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"scan_shift: no module {module} in {path}")
    body = re.sub(r"//[^\n]*", "", match.group(1))
    instances = {}
    net_loads = {}
    for master, instance, pins in re.findall(r"(?:(?<=;)|^)\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;(?=\s)", body, re.S):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)}
        instance = name(instance)
        instances[instance] = (master, connections)
        for pin, net in connections.items():
            net_loads.setdefault(net, []).append((instance, pin))
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body):
        aliases.setdefault(name(right), []).append(name(left))
    return instances, net_loads, aliases


def tsv_name(text):
    return text.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".").replace("\\/", "/")


# TRACING
# Follows a net through buffers and inverters to every load that is not a
# repeater, counting the inverters on the way. The top's scan output gates
# (an AND with scan_en) pass the chain on unchanged during shift.
def loads_through_repeaters(netlist, net):
    instances, net_loads, aliases = netlist
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        found.append(("PORT", current, inversions))
        for alias in aliases.get(current, []):
            stack.append((alias, inversions))
        for instance, pin in net_loads.get(current, []):
            master, connections = instances[instance]
            if pin == "A" and (REPEATER.match(master) or instance.startswith("scan_out_gate_")):
                output = connections.get("Y")
                if output:
                    stack.append((output, inversions + master.startswith("INV")))
            else:
                found.append((instance, pin, inversions))
    return found


def inversions_between(netlist, net, instance, pin):
    for load, load_pin, inversions in loads_through_repeaters(netlist, net):
        if load == instance and load_pin == pin:
            return inversions
    return None


def chain_parity(netlist, elements, in_net, out_port, lane_parity, faults):
    instances = netlist[0]
    parity = 0
    net = in_net
    for kind, instance in elements:
        if instance not in instances:
            raise SystemExit(f"scan_shift: {instance} of the chain list is not in the netlist")
        connections = instances[instance][1]
        inverted = inversions_between(netlist, net, instance, SCAN_INPUTS[kind])
        if inverted is None:
            faults.append(f"no repeater path from {net} to {instance}/{SCAN_INPUTS[kind]}")
            inverted = 0
        parity += inverted
        parity += {"flop": 1, "lockup": 0, "block": lane_parity}[kind]
        net = connections.get(SCAN_OUTPUTS[kind])
        if net is None:
            raise SystemExit(f"scan_shift: {instance} has no {SCAN_OUTPUTS[kind]} connection")
    inverted = inversions_between(netlist, net, "PORT", out_port)
    if inverted is None:
        faults.append(f"no repeater path from {net} to port {out_port}")
        inverted = 0
    return (parity + inverted) % 2


# CHAIN LISTS AND SETTINGS
def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["kind"] not in SCAN_INPUTS:
                raise SystemExit(f"scan_shift: {path}: unknown kind {row['kind']}")
            chains.setdefault(row["chain"], []).append((int(row["position"]), row["kind"], tsv_name(row["instance"])))
    for chain in chains.values():
        chain.sort()
        positions = [position for position, _, _ in chain]
        if positions != list(range(positions[0], positions[0] + len(chain))):
            raise SystemExit(f"scan_shift: {path}: positions of a chain are not consecutive")
    return {chain: [(kind, instance) for _, kind, instance in rows] for chain, rows in chains.items()}


def read_chain_ports(path):
    text = open(path).read()
    match = re.search(r"set scan_chains \{(.*?)\n\}", text, re.S)
    if not match:
        raise SystemExit(f"scan_shift: no scan_chains in {path}")
    ports = {}
    for chain, fields in re.findall(r"^\s*(\w+)\s+\{([^}]*(?:\{[^}]*\}[^}]*)*)\}", match.group(1), re.M):
        words = dict(re.findall(r"(\w+)\s+(\S+)", re.sub(r"\{[^}]*\}", "", fields)))
        ports[chain] = (words["in"], words["out"], words.get("block"))
    return ports


# The spares that a metal-only ECO took into use, from the cell lines of its record. They count as
# the function's own cells.
def spares_in_use(path):
    if not path:
        return set()
    names = {line.split("\t")[1] for line in open(path) if line.startswith("cell\t")}
    if not names:
        raise ValueError(f"{path} names no spare in use")
    return names


# Every scan flop of a netlist must stand on its chain list exactly once, and every spare flop not
# in use on no chain, with its output open. Returns the number of spare flops.
def unlisted_flops(netlist, chains, level, faults, in_use=frozenset()):
    instances, net_loads, _ = netlist
    listed = Counter(instance for elements in chains.values() for kind, instance in elements if kind == "flop")
    flops = {instance for instance, (master, _) in instances.items() if master.startswith("SDFH")}
    spares = {instance for instance in flops if SPARE.fullmatch(instance) and instance not in in_use}
    for instance in sorted(spares & set(listed))[:5]:
        faults.append(f"{level}: spare flop {instance} is on a chain")
    for instance in sorted(spares):
        output = instances[instance][1].get(SCAN_OUTPUTS["flop"])
        loads = [f"{load}/{pin}" for load, pin in net_loads.get(output, []) if load != instance] if output else []
        if loads:
            faults.append(f"{level}: spare flop {instance} drives {loads[0]}")
    flops -= spares
    for instance in sorted(flops - set(listed))[:5]:
        faults.append(f"{level}: scan flop {instance} is on no chain")
    for instance in sorted(set(listed) - flops)[:5]:
        faults.append(f"{level}: {instance} of the chain list is no scan flop")
    for instance in sorted(instance for instance, count in listed.items() if count > 1)[:5]:
        faults.append(f"{level}: {instance} is listed {listed[instance]} times")
    return len(spares)


def port_index(port):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if not match:
        raise SystemExit(f"scan_shift: port {port} is not a bit of scan_in or scan_out")
    return int(match.group(1))


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--chains", required=True, help="top chain list (scan_chains.tsv)")
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--settings", default="flow/stap.cfg.tcl")
    parser.add_argument("--lane-settings", default="flow/stap_cov_lane.cfg.tcl")
    parser.add_argument("--models", nargs="*", default=["tests/models/fakeram_256x64.v", "tests/models/fakeregfile_64x64.v"])
    parser.add_argument("--bench", default="tests/scan/stap_scan_tb.sv")
    parser.add_argument("--simulate", required=True, help="command that runs the simulator")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--in-use", help="a layout ECO's record of the top's spares in use")
    args = parser.parse_args()

    for path in [args.netlist, args.lane_netlist, args.chains, args.lane_chains, args.settings,
                 args.lane_settings, args.bench] + args.models:
        if not os.path.exists(path):
            print(f"scan_shift: FAIL missing input {path}")
            return 1

    print(f"scan_shift: {args.netlist} with {args.lane_netlist}")
    top = read_netlist(args.netlist, "stap")
    lane = read_netlist(args.lane_netlist, "stap_cov_lane")
    # A chain list that does not follow the netlist fails before any simulation, since the
    # shift itself checks only the length and the parity of each chain.
    faults = []

    # Spare flops first, since a chain traced into one would stop at its open output.
    lane_chains = read_chain_list(args.lane_chains)
    top_chains = read_chain_list(args.chains)
    lane_spares = unlisted_flops(lane, lane_chains, "lane", faults)
    try:
        in_use = spares_in_use(args.in_use)
    except (OSError, ValueError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    top_spares = unlisted_flops(top, top_chains, "top", faults, in_use)
    spare_faults = [fault for fault in faults if "spare flop" in fault]
    print(f"scan_shift: spare flops {top_spares} at the top and {lane_spares} in each lane,"
          f" {'see the faults below' if spare_faults else 'on no chain'}")
    if spare_faults:
        for fault in spare_faults[:20]:
            print(f"scan_shift: {fault}")
        print(f"scan_shift: FAIL spare flops are in use ({len(spare_faults)} faults)")
        return 1

    # The lane on its own, then each top chain with the lane inside.
    lane_ports = read_chain_ports(args.lane_settings)
    if list(lane_chains) != ["lane"] or "lane" not in lane_ports:
        raise SystemExit("scan_shift: the lane should have one chain named lane")
    lane_in, lane_out, _ = lane_ports["lane"]
    lane_elements = lane_chains["lane"]
    lane_length = sum(kind == "flop" for kind, _ in lane_elements)
    lane_parity = chain_parity(lane, lane_elements, lane_in, lane_out, 0, faults)

    top_ports = read_chain_ports(args.settings)
    if set(top_chains) != set(top_ports):
        raise SystemExit(f"scan_shift: chains {sorted(top_chains)} in the list, {sorted(top_ports)} in the settings")
    plusargs = []
    for chain, elements in top_chains.items():
        scan_in, scan_out, block = top_ports[chain]
        index = port_index(scan_in)
        if port_index(scan_out) != index:
            raise SystemExit(f"scan_shift: chain {chain} runs from {scan_in} to {scan_out}")
        length = sum(kind == "flop" for kind, _ in elements) + lane_length * sum(kind == "block" for kind, _ in elements)
        parity = chain_parity(top, elements, scan_in, scan_out, lane_parity, faults)
        print(f"scan_shift: chain {chain} on port {index}: {length} flops, {'inverting' if parity else 'not inverting'}")
        plusargs += [f"+length{index}={length}", f"+invert{index}={parity}"]
    if faults:
        for fault in faults[:20]:
            print(f"scan_shift: {fault}")
        print(f"scan_shift: FAIL the chain lists do not follow the netlists ({len(faults)} faults)")
        return 1

    # SIMULATION
    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, "scan_shift.log")
    command = shlex.split(args.simulate) + ["--out", args.out, "--top", "stap_scan_tb", args.bench,
                                            args.netlist, args.lane_netlist] + args.models + plusargs
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"scan_shift: FAIL the simulation ran past {args.timeout} s ({log_path})")
        return 1
    lines = open(log_path).read().splitlines()
    results = [line for line in lines if line.startswith("chain ")]
    for line in results:
        print(f"scan_shift: {line}")
    verdict = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    if status != 0 or verdict != ["SCAN PASS"] or len(results) != len(top_chains):
        print(f"scan_shift: FAIL (simulator exit {status}, see {log_path})")
        for line in lines[-10:]:
            print(f"    {line}")
        return 1
    print("scan_shift: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
