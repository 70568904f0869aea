#!/usr/bin/env python3
import argparse
import re
import sys

NETS = ("VDD", "VSS")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    straps = {net: [] for net in NETS}
    if not section:
        return units, die, straps
    for block in section.group(1).split("\n    - ")[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", block):
            layer, width, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            straps[net].append((layer, int(width), x0, y0, x1, y1))
    return units, die, straps


# Each bump cell holds its VDD pad at a quarter and its VSS pad at three quarters of the pitch.
def pads(die, units, pitch, size):
    lx, ly, ux, uy = (v / units for v in die)
    offsets = {"VDD": (pitch / 4, pitch / 4), "VSS": (3 * pitch / 4, 3 * pitch / 4)}
    for net, (dx, dy) in offsets.items():
        row = 0
        while ly + row * pitch + dy + size / 2 <= uy:
            column = 0
            while lx + column * pitch + dx + size / 2 <= ux:
                yield net, lx + column * pitch + dx, ly + row * pitch + dy
                column += 1
            row += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="prefix of the files written")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file)
    half = args.pad / 2
    vsrc = {net: [] for net in NETS}
    points = {net: [] for net in NETS}
    for net, cx, cy in pads(die, units, args.pitch, args.pad):
        under = []
        for layer, width, x0, y0, x1, y1 in straps[net]:
            if layer != args.layer or x0 != x1:
                continue
            x = x0 / units
            low = max(min(y0, y1) / units, cy - half)
            high = min(max(y0, y1) / units, cy + half)
            if abs(x - cx) <= half - width / units / 2 and high - low >= args.step:
                under.append((x, low, high))
        if not under:
            sys.exit(f"bump_sources: no {args.layer} strap of {net} under the pad at ({cx:.1f}, {cy:.1f})")
        vsrc[net].append(f"{cx:.3f}, {cy:.3f}, {args.pad:.3f}, {args.volts if net == 'VDD' else 0.0:.3f}")
        for x, low, high in under:
            y = low + args.step / 2
            while y < high:
                points[net].append((x, y))
                y += args.step

    for net in NETS:
        with open(f"{args.out}_{net}.vsrc", "w") as handle:
            handle.write("\n".join(vsrc[net]) + "\n")
    with open(f"{args.out}.toml", "w") as handle:
        handle.write("[power]\n")
        for net in NETS:
            items = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[net])
            handle.write(f"sources.{net} = [{items}]\n")
    print(f"bump_sources: {len(vsrc['VDD'])} VDD and {len(vsrc['VSS'])} VSS pads, "
          f"{len(points['VDD'])} and {len(points['VSS'])} feed points")


if __name__ == "__main__":
    main()
