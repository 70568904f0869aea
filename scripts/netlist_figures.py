#!/usr/bin/env python3
"""Cells by threshold voltage and unit, and flip-flops behind clock gates, of a flat netlist in JSON."""
import argparse
import collections
import json
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PASS = re.compile(r"^(BUF|INV|HB)")
SPARE = re.compile(r"(^|[./])spare_r\d\dc\d\d_\w+$")
TIE_LOW = re.compile(r"^TIELO")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        modules = data["modules"]
        tops = [name for name, module in modules.items()
                if module.get("attributes", {}).get("top") or not module.get("attributes", {}).get("blackbox")]
        tops = [name for name in tops if modules[name].get("cells") is not None and not STANDARD_CELL.search(name)]
        if len(tops) != 1:
            sys.exit(f"{path}: expected one top module, found {tops}")
        self.name = tops[0]
        module = modules[self.name]
        self.cells = module["cells"]
        self.ports = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                self.ports[bit] = (port, index, len(info["bits"]))
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(pin, []):
                        self.driver[bit] = (name, pin)

    def clock_source(self, bit):
        """Follow a clock bit back through buffers and inverters: ('gate', name) or ('port', name) or ('other', name)."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if bit in self.ports:
                port, index, width = self.ports[bit]
                return "port", port if width == 1 else f"{port}[{index}]"
            if bit not in self.driver:
                return "other", str(bit)
            name, pin = self.driver[bit]
            kind = self.cells[name]["type"]
            if CLOCK_GATE.match(kind):
                return "gate", name
            if CLOCK_PASS.match(kind) and "A" in self.cells[name]["connections"]:
                bit = self.cells[name]["connections"]["A"][0]
                continue
            return "other", name
        return "other", "loop"


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0] if re.search(r"[./]", name) else "(top)"


IN_USE = set()


def count(netlist, units, threshold, flops, gated_by_port, spares, prefix=""):
    """Add the netlist's cells into the counters; return the flops clocked from each port."""
    from_port = collections.Counter()
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        match = STANDARD_CELL.search(kind)
        if not match:
            continue
        # Spare cells are counted apart. A spare flop must have its clock tied low, since it is then
        # neither gated nor free-running. Spares that an ECO took into use count as the function's.
        if SPARE.search(name.lstrip("\\")) and name.lstrip("\\") not in IN_USE:
            spares["cells"] += 1
            if FLOP.match(kind):
                spares["flops"] += 1
                clock = cell["connections"].get("CLK", ["x"])[0]
                source, where = netlist.clock_source(clock)
                if clock != "0" and not (source == "other" and TIE_LOW.match(netlist.cells.get(where, {}).get("type", ""))):
                    spares["clocked"].append(f"{prefix}{name} ({source} {where})")
            continue
        threshold[match.group(1)] += 1
        units[unit_of(name)] += 1
        if FLOP.match(kind):
            flops["all"] += 1
            source, where = netlist.clock_source(cell["connections"]["CLK"][0])
            if source == "gate":
                flops["gated"] += 1
            elif source == "port" and where in gated_by_port:
                flops["gated"] += 1
            elif source == "port":
                from_port[where] += 1
    return from_port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist JSON of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=JSON",
                        help="a hardened block that the level instantiates, with its own flat netlist JSON")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share of cells, in percent")
    parser.add_argument("--min-gated", type=float, help="fail below this share of gated flip-flops, in percent")
    parser.add_argument("--in-use", help="a layout ECO's record of the top's spares in use")
    args = parser.parse_args()
    if args.in_use:
        IN_USE.update(line.split("\t")[1] for line in open(args.in_use) if line.startswith("cell\t"))
        if not IN_USE:
            print(f"netlist_figures: FAIL {args.in_use} names no spare in use")
            return 1

    top = Netlist(args.netlist)
    blocks = {}
    for entry in args.block:
        module, _, path = entry.partition("=")
        blocks[module] = Netlist(path)

    units = collections.Counter()
    threshold = collections.Counter()
    flops = collections.Counter()
    spares = collections.Counter()
    spares["clocked"] = []
    count(top, units, threshold, flops, set(), spares)

    for name, cell in sorted(top.cells.items()):
        block = blocks.get(cell["type"])
        if not block:
            continue
        # A hardened block is counted from its own netlist, once for each instance. Its flops
        # clocked from one of its ports are gated where that port is gated at the top.
        gated_ports = set()
        for port, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if top.clock_source(bit)[0] == "gate":
                    gated_ports.add(port if len(bits) == 1 else f"{port}[{index}]")
        block_units = collections.Counter()
        count(block, block_units, threshold, flops, gated_ports, spares, f"{name}/")
        units[name] += sum(block_units.values())

    cells = sum(threshold.values())
    slvt = 100.0 * threshold["SL"] / cells if cells else 0.0
    gated = 100.0 * flops["gated"] / flops["all"] if flops["all"] else 0.0
    print(f"cells {cells} (spares left out)")
    print(f"cells_with_spares {cells + spares['cells']} (spares included)")
    print(f"spare_cells {spares['cells']} (spares alone)")
    for tag, label in (("R", "rvt"), ("L", "lvt"), ("SL", "slvt")):
        print(f"cells_{label} {threshold[tag]} (spares left out)")
    print(f"slvt_share_pct {slvt:.1f} (spares left out)")
    print(f"flops {flops['all']} (spares left out)")
    print(f"flops_gated {flops['gated']} (spares left out)")
    print(f"gated_share_pct {gated:.1f} (spares left out)")
    print(f"spare_flops {spares['flops']} (spares alone, {spares['flops'] - len(spares['clocked'])} with the clock tied low)")
    for unit, number in sorted(units.items()):
        print(f"unit {unit} {number} (spares left out)")

    failed = False
    for name in spares["clocked"][:5]:
        print(f"FAIL: spare flop {name} has a clock that is not tied low")
    if spares["clocked"]:
        print(f"FAIL: {len(spares['clocked'])} spare flops have a clock that is not tied low")
        failed = True
    if args.max_slvt is not None and slvt > args.max_slvt:
        print(f"FAIL: SLVT share {slvt:.1f}% is above {args.max_slvt}% (spares left out)")
        failed = True
    if args.min_gated is not None and gated < args.min_gated:
        print(f"FAIL: gated flip-flops {gated:.1f}% are below {args.min_gated}% (spares left out)")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
