#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
OUTPUTS = ("Y", "QN", "Q", "GCLK")


# DEF READING
def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise SystemExit(f"hold_buffers: {path} has no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
    pins = {}
    for net, body in re.findall(r"^\s*- (\S+)((?:\s*\( [^)]*\))*)", nets.group(1), re.M):
        pins[net] = re.findall(r"\( (\S+) (\S+) \)", body)
    return masters, pins


# Where a hold buffer's delay ends up: the pins that it reaches through other repeaters.
def endpoint_kind(instance, pin, masters):
    master = masters.get(instance, "")
    if instance == "PIN":
        return "port"
    if instance.startswith("scan_lockup_"):
        return "lockup latch"
    if pin == "SI":
        return "scan input"
    if pin == "D" and master.startswith("SDFH"):
        return "flop data"
    if "_ASAP7_" not in master:
        return "memory" if master.startswith("fake") else "hardened block"
    return "other logic"


def classify(path):
    masters, pins = read_def(path)
    output_net = {}
    for net, connections in pins.items():
        for instance, pin in connections:
            if pin in OUTPUTS:
                output_net[instance] = net
    kinds = Counter()
    for instance in masters:
        if not HOLD_BUFFER.search(instance):
            continue
        reached = set()
        stack = [instance]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in pins.get(output_net.get(current, ""), []):
                if load == current:
                    continue
                if REPEATER.match(masters.get(load, "")):
                    stack.append(load)
                else:
                    reached.add(endpoint_kind(load, pin, masters))
        kinds[" and ".join(sorted(reached)) or "nothing"] += 1
    lockups = sum(instance.startswith("scan_lockup_") for instance in masters)
    return kinds, lockups, scan_inputs(masters, pins, output_net)


# SCAN INPUTS BY LEAF
# Each scan input is traced back through repeaters to the element before it, and counted by
# whether that element's clock pin hangs on the same leaf of the tree, with the hold buffers on
# the way.
def scan_inputs(masters, pins, output_net):
    net_of = {}
    for net, connections in pins.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    driver = {net: instance for instance, net in output_net.items()}
    counts = Counter()
    for instance, master in masters.items():
        if not master.startswith("SDFH"):
            continue
        net = net_of.get((instance, "SI"))
        buffers = 0
        while net in driver and REPEATER.match(masters.get(driver[net], "")):
            buffers += bool(HOLD_BUFFER.search(driver[net]))
            net = net_of.get((driver[net], "A"))
        source = driver.get(net)
        if source is None or source.startswith("scan_lockup_"):
            side = "port or lockup latch"
        elif driver.get(net_of.get((source, "CLK"))) == driver.get(net_of.get((instance, "CLK"))):
            side = "same leaf"
        else:
            side = "other leaf"
        counts[side, "inputs"] += 1
        counts[side, "inputs with hold buffers"] += buffers > 0
        counts[side, "hold buffers"] += buffers
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="layouts as DEF")
    args = parser.parse_args()
    for path in args.defs:
        kinds, lockups, inputs = classify(path)
        print(f"{path}: {sum(kinds.values())} hold buffers, {lockups} lockup latches")
        for kind, count in kinds.most_common():
            print(f"    {count:6d}  {kind}")
        print("  scan inputs fed from")
        for side in ("same leaf", "other leaf", "port or lockup latch"):
            print(f"    {side}: {inputs[side, 'inputs']} inputs, {inputs[side, 'inputs with hold buffers']} with"
                  f" {inputs[side, 'hold buffers']} hold buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
