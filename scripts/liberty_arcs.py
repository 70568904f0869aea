#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Set a block's Liberty port arcs beside the same paths timed flat.")
parser.add_argument("--lib", action="append", required=True, help="CORNER=LIBERTY")
parser.add_argument("--flat", action="append", required=True, help="log of scripts/handoff_arcs.tcl")
parser.add_argument("--load", action="append", default=[], help="PORT_PATTERN=fF, the output loads of the SDC")
parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps, either way")
arguments = parser.parse_args()

faults = []


# LIBERTY
# A small reader of nested groups: each is (name, argument, attributes, children).
def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);|(\}))', text)
    root = ("library", "", {}, [])
    stack = [root]
    for token in tokens:
        name, argument, opening, key, value, closing = token.groups()
        if closing:
            stack.pop()
        elif key:
            stack[-1][2][key] = value.strip().strip('"')
        elif name:
            group = (name, argument.strip().strip('"'), {}, [])
            if opening == "{":
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(name, []).append(argument)
    return root


def numbers(argument):
    return [float(value) for value in argument.replace('"', " ").replace(",", " ").split()]


def lookup(table, templates, variables):
    if table[1] == "scalar":
        return numbers(table[2]["values"][0])[0]
    template = templates[table[1]]
    index_1 = numbers(table[2].get("index_1", template["index_1"])[0])
    index_2 = numbers(table[2].get("index_2", template.get("index_2", ['"0"']))[0])
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table[2]["values"][0])]
    if len(rows) == 1 and len(index_1) > 1:
        rows = [[value] for value in rows[0]]
    first = variables[template["variable_1"]]
    second = variables.get(template.get("variable_2"), 0.0)

    def between(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])

    i0, i1, u = between(index_1, first)
    j0, j1, v = between(index_2, second)
    return ((1 - u) * (1 - v) * rows[i0][j0] + u * (1 - v) * rows[i1][j0]
            + (1 - u) * v * rows[i0][j1] + u * v * rows[i1][j1])


def liberty_arcs(path, loads):
    library = parse(Path(path).read_text())[3][0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1]] = group[2]
    arcs = {}
    pins = []

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                pins.append(child)
            collect(child)

    collect(library)
    for pin in pins:
        port = pin[1]
        load = next((value for pattern, value in loads if re.fullmatch(pattern, port)), 0.0)
        variables = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": load}
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type")
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            tables = {table[0]: lookup(table, templates, variables) for table in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                arcs[(port, kind.split("_")[0])] = max(tables.get(name, float("-inf")) for name in ("rise_constraint", "fall_constraint"))
            elif kind == "rising_edge":
                if "sdf_cond" in timing[2]:
                    arcs[(port, "clock_to_output_min")] = min(tables.get(name, float("inf")) for name in ("cell_rise", "cell_fall"))
                else:
                    arcs[(port, "clock_to_output_max")] = max(tables.get(name, float("-inf")) for name in ("cell_rise", "cell_fall"))
    return arcs


loads = [(re.escape(pattern).replace(r"\*", ".*"), float(value)) for pattern, value in
         (item.split("=") for item in arguments.load)]
libraries = {}
for item in arguments.lib:
    corner, path = item.split("=", 1)
    libraries[corner] = liberty_arcs(path, loads)

# FLAT PATHS
print(f"{'corner':8} {'port':20} {'arc':20} {'Liberty':>9} {'flat':>9} {'diff':>7}")
count = 0
for log in arguments.flat:
    lines = [line.split() for line in Path(log).read_text().splitlines() if line.startswith("arc ")]
    if not lines:
        faults.append(f"{log} holds no arcs")
    for _, corner, port, arc, value in lines:
        view = libraries.get(corner, {}).get((port, arc))
        if view is None:
            faults.append(f"no {arc} arc of {port} in the {corner} Liberty")
            continue
        flat = float(value)
        count += 1
        print(f"{corner:8} {port:20} {arc:20} {view:9.2f} {flat:9.2f} {view - flat:7.2f}")
        if abs(view - flat) > arguments.tolerance:
            faults.append(f"{corner} {port} {arc} is {view - flat:.2f} ps off the flat path")

for fault in faults:
    print(f"liberty_arcs: {fault}")
print(f"liberty_arcs: {'FAIL' if faults else 'pass'}, {count} arcs compared within {arguments.tolerance} ps, "
      f"{len(faults)} faults, Liberty less flat")
sys.exit(1 if faults else 0)
