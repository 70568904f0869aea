#!/usr/bin/env python3
import argparse
import json
import re
import sys


# Synthesis records each register with its cell, by the flat name.
def instances(path):
    names = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and not line.startswith("#"):
            names.add(fields[2])
    return names


# The report names a register by its cell, with dots between the levels of the hierarchy. The
# database keeps a slash after kept modules and a dot inside flattened ones.
def register_name(point, cells):
    cell = point.split(":")[0]
    candidates = [cell] + [cell[:i] + "/" + cell[i + 1:] for i, char in enumerate(cell) if char == "."]
    for candidate in candidates:
        if candidate in cells:
            return re.sub(r"\$_\w+$", "", candidate)
    return None


def main():
    parser = argparse.ArgumentParser(description="registers whose next state differs between two netlists")
    parser.add_argument("--points", required=True, help="report of the register-by-register comparison")
    parser.add_argument("--cones", required=True, help="report of the comparison with clock gates as enables")
    parser.add_argument("--old", required=True, help="register record of the earlier synthesis")
    parser.add_argument("--new", required=True, help="register record of the changed synthesis")
    arguments = parser.parse_args()

    old_cells = instances(arguments.old)
    new_cells = instances(arguments.new)
    added = {re.sub(r"\$_\w+$", "", name) for name in new_cells - old_cells}
    if not old_cells or not new_cells:
        sys.exit("changed_registers: a netlist holds no cells")

    changed = set()
    for path, kind in ((arguments.points, "points"), (arguments.cones, "cones")):
        report = json.load(open(path))
        failing = report.get("diagnosis", {}).get("failing")
        if report.get("verdict") == "EQUIVALENT" or failing is None:
            sys.exit(f"changed_registers: {path} lists no differing points")
        for point in failing:
            name = register_name(point["golden"], old_cells)
            if name is None:
                sys.exit(f"changed_registers: {point['golden']} in {path} is no register of {arguments.old}")
            # With clock gates as enables the pairing also guesses; a point counts there only
            # where its cone reads a register that the changed netlist adds.
            leaves = {re.sub(r"\$_\w+$", "", leaf.split(":")[0].replace(".", "/", 1)) for leaf in point.get("leaves", {})}
            leaves |= {re.sub(r"\$_\w+$", "", leaf.split(":")[0]) for leaf in point.get("leaves", {})}
            if kind == "points" or leaves & added:
                changed.add(name)
    for name in sorted(changed):
        print(name)
    print(f"changed_registers: {len(changed)} registers", file=sys.stderr)


if __name__ == "__main__":
    main()
