#!/usr/bin/env python3
"""List the RTL registers that the synthesized top clocks from one root clock gate."""

import argparse
import collections
import fnmatch
import json
import re
import sys

BUFFER_TYPES = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_TYPES = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
GATE_TYPES = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
FLOP_TYPES = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")


def fail(message):
    print(f"gated_flops: FAIL {message}")
    sys.exit(1)


def read_records(path):
    records = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                fail(f"unparsed line in {path}: {line.strip()}")
            source, fate, instance = fields[0], fields[1], fields[2]
            # The record separates kept hierarchy with a slash, the flat netlist with a dot.
            if fate == "kept":
                records[instance.replace("/", ".")] = source
    if not records:
        fail(f"no kept registers in {path}")
    return records


def variable_of(source):
    # Bits of one RTL variable are compared together, so the trailing selects go.
    path = source.replace("/", ".")
    return TRAILING_INDEX.sub("", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist in JSON")
    parser.add_argument("--registers", required=True, help="register record of the same synthesis")
    parser.add_argument("--top", default="stap")
    parser.add_argument("--gate", required=True, help="instance of the root gate wrapper")
    parser.add_argument("--include", help="SystemVerilog list of registers to write")
    parser.add_argument("--ports", help="SystemVerilog port list to write")
    parser.add_argument("--list", help="plain list to write")
    parser.add_argument("--clock", default="core_clk", help="port of the ungated clock")
    parser.add_argument("--always-on", action="append", default=[],
                        help="pattern of the RTL registers allowed on the ungated clock")
    parser.add_argument("--required", action="append", default=[],
                        help="pattern that must match a register on the ungated clock")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    try:
        cells = netlist["modules"][args.top]["cells"]
        ports = netlist["modules"][args.top]["ports"]
    except KeyError:
        fail(f"no module {args.top} in {args.netlist}")
    records = read_records(args.registers)

    # NET LOADS
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                for bit in bits:
                    loads[bit].append((name, pin))

    gates = [name for name, cell in cells.items()
             if GATE_TYPES.match(cell["type"]) and name.startswith(args.gate + ".")]
    if len(gates) != 1:
        fail(f"expected one clock gate cell under {args.gate}, found {len(gates)}")
    root = gates[0]

    # CLOCK TREE BELOW THE GATE
    # Buffers, inverters and fine gates are followed. Every other load must be a
    # flip-flop's clock pin, because only flops can be compared by name.
    flops = {}
    unknown = []
    frontier = [(cells[root]["connections"]["GCLK"][0], False)]
    seen = set()
    while frontier:
        bit, inverted = frontier.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, pin in loads[bit]:
            cell = cells[name]
            kind = cell["type"]
            outputs = [b for p, bits in cell["connections"].items()
                       if cell["port_directions"].get(p) == "output" for b in bits]
            if GATE_TYPES.match(kind) and pin == "CLK":
                frontier.append((cell["connections"]["GCLK"][0], inverted))
            elif BUFFER_TYPES.match(kind):
                frontier.extend((b, inverted) for b in outputs)
            elif INVERTER_TYPES.match(kind):
                frontier.extend((b, not inverted) for b in outputs)
            elif FLOP_TYPES.match(kind) and pin == "CLK":
                flops[name] = inverted
            else:
                unknown.append(f"{name} ({kind}) pin {pin}")
    if unknown:
        fail(f"{len(unknown)} loads of the {args.gate} clock that are not flip-flop clocks, first {unknown[0]}")
    if not flops:
        fail(f"no flip-flop behind {args.gate}")

    # UNGATED CLOCK
    # Flops reached from the clock port without passing a root gate wrapper (an
    # instance named u_icg) are on the trunk and must belong to the always-on set.
    if args.always_on:
        if args.clock not in ports:
            fail(f"no port {args.clock}")
        trunk = set()
        roots = 0
        frontier = list(ports[args.clock]["bits"])
        seen = set()
        while frontier:
            bit = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, pin in loads[bit]:
                cell = cells[name]
                kind = cell["type"]
                if GATE_TYPES.match(kind) and pin == "CLK":
                    if name.split(".")[-1] == "u_icg":
                        roots += 1
                    else:
                        frontier.append(cell["connections"]["GCLK"][0])
                elif BUFFER_TYPES.match(kind) or INVERTER_TYPES.match(kind):
                    frontier.extend(b for p, bits in cell["connections"].items()
                                    if cell["port_directions"].get(p) == "output" for b in bits)
                elif FLOP_TYPES.match(kind) and pin == "CLK":
                    trunk.add(name)
        if roots == 0:
            fail(f"no root gate on {args.clock}")
        unnamed = sorted(name for name in trunk if name not in records)
        if unnamed:
            fail(f"{len(unnamed)} flops on the ungated {args.clock} have no kept register record, first {unnamed[0]}")
        trunk_variables = collections.Counter(variable_of(records[name]) for name in trunk)
        outside = sorted(variable for variable in trunk_variables
                         if not any(fnmatch.fnmatchcase(variable, pattern) for pattern in args.always_on))
        print(f"gated_flops: {len(trunk)} flop bits in {len(trunk_variables)} variables on the ungated {args.clock}, "
              f"beside {roots} root gates")
        absent = [pattern for pattern in args.required
                  if not any(fnmatch.fnmatchcase(variable, pattern) for variable in trunk_variables)]
        for variable in outside:
            print(f"gated_flops: {variable} ({trunk_variables[variable]} bits) is on the ungated {args.clock}")
        for pattern in absent:
            print(f"gated_flops: no register matching {pattern} is on the ungated {args.clock}")
        if outside or absent:
            fail(f"{len(outside)} variables on the ungated {args.clock} outside the always-on set, "
                 f"{len(absent)} required ones missing")

    # RTL NAMES
    missing = sorted(name for name in flops if name not in records)
    if missing:
        fail(f"{len(missing)} flops behind {args.gate} have no kept register record, first {missing[0]}")
    variables = collections.Counter(variable_of(records[name]) for name in flops)
    falling = sorted(records[name] for name, inverted in flops.items() if inverted)

    # PORTS
    # The shadow takes every input from the design's port and every output is compared.
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    if not inputs or not outputs or len(inputs) + len(outputs) != len(ports):
        fail(f"ports of {args.top} are not all inputs or outputs")

    # LISTS
    header = f"Generated by tests/control/gated_flops.py from {args.netlist}"
    if args.include:
        with open(args.include, "w") as handle:
            handle.write(f"// {header}\n")
            handle.write(f"  localparam int CONTROL_FLOP_BITS = {len(flops)};\n")
            handle.write(f"  localparam int CONTROL_FLOP_VARIABLES = {len(variables)};\n\n")
            handle.write("  task automatic compare_flops();\n")
            for variable in sorted(variables):
                handle.write(f"    `CONTROL_FLOP({variable})\n")
            handle.write("  endtask\n")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write(f"# {header}\n")
            handle.write("# variable\tbits\n")
            for variable in sorted(variables):
                handle.write(f"{variable}\t{variables[variable]}\n")
    if args.ports:
        connections = [f"    .{name} (`CONTROL_DUT.{name})" for name in inputs]
        connections += [f"    .{name} ()" for name in outputs]
        with open(args.ports, "w") as handle:
            handle.write(f"// {header}\n")
            handle.write(f"  {args.top} shadow (\n")
            handle.write(",\n".join(connections))
            handle.write("\n  );\n\n")
            handle.write(f"  localparam int CONTROL_OUTPUTS = {len(outputs)};\n\n")
            handle.write("  task automatic compare_outputs();\n")
            for name in outputs:
                handle.write(f"    `CONTROL_OUTPUT({name})\n")
            handle.write("  endtask\n")

    print(f"gated_flops: {len(inputs)} inputs and {len(outputs)} outputs of {args.top}")
    print(f"gated_flops: {len(flops)} flop bits in {len(variables)} variables behind {args.gate}"
          f" ({len(falling)} on the falling edge)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
