#!/usr/bin/env python3
"""Registers of an ECO, from the register records that synthesis writes (registers.tsv).

  changed_registers.py added --old OLD.tsv --new NEW.tsv
      The registers that only the changed synthesis holds, by instance path, one a line.
  changed_registers.py map --cells CELLS --registers OLD.tsv
      The cells of the points that differ (levels joined by dots, as the comparison names
      them), each as the instance path of a register of OLD.tsv. A cell that is no register
      of the record fails.
  changed_registers.py names LIST
      The register names of a list of instance paths, without the suffix that synthesis adds
      to a register's cell, sorted.
"""
import argparse
import re
import sys

SUFFIX = re.compile(r"\$_\w+$")


def fail(message):
    sys.exit(f"changed_registers: {message}")


# Synthesis records each register with its cell, by the instance path.
def instances(path):
    names = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3 or not fields[2]:
            fail(f"{path}: a line without an instance: {line.strip()}")
        names.append(fields[2])
    if not names:
        fail(f"{path} holds no register")
    return names


def read_list(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


# The comparison joins the levels of the hierarchy with dots. The record keeps a slash after
# each kept module and a dot inside flattened ones, so each dot is tried as a slash.
def register_of(cell, registers):
    candidates = {cell}
    for _ in range(cell.count(".")):
        candidates |= {name[:i] + "/" + name[i + 1:] for name in candidates for i, char in enumerate(name) if char == "."}
    found = candidates & registers
    if len(found) != 1:
        fail(f"{cell} is {'no' if not found else 'more than one'} register of the record")
    return found.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    added = commands.add_parser("added")
    added.add_argument("--old", required=True)
    added.add_argument("--new", required=True)
    mapped = commands.add_parser("map")
    mapped.add_argument("--cells", required=True)
    mapped.add_argument("--registers", required=True)
    names = commands.add_parser("names")
    names.add_argument("list")
    arguments = parser.parse_args()

    if arguments.command == "added":
        old = set(instances(arguments.old))
        new = instances(arguments.new)
        result = sorted(name for name in new if name not in old)
    elif arguments.command == "map":
        registers = set(instances(arguments.registers))
        result = sorted({register_of(cell, registers) for cell in read_list(arguments.cells)})
        if not result:
            fail(f"{arguments.cells} names no cell")
    else:
        result = sorted({SUFFIX.sub("", name) for name in read_list(arguments.list)})
    for name in result:
        print(name)
    print(f"changed_registers {arguments.command}: {len(result)} registers", file=sys.stderr)


if __name__ == "__main__":
    main()
