#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

# TARGETS
# Pin sides are matched in order, and the first pattern that fits a port decides.
TARGETS = {
    "stap": {
        "utilization": 0.54,
        "aspect": 1.5,
        "pin_sides": [("s_axis_*", "W"), ("m_axis_*", "E"), ("*", "S")],
        "signal_layers": "M2-M7",
        "power_layers": ["M8", "M9"],
        "macro_halo": {"fakeram_256x64": 2.0, "fakeregfile_64x64": 2.0, "stap_cov_lane": 1.0},
        "chains": 7,
        "boundary_flops": [("u_wake?valid_seen*", "s_axis_tvalid"), ("u_wake?tready*", "s_axis_tready")],
    },
    "stap_cov_lane": {
        "pin_sides": [("snap_*", "W"), ("res_*", "E"), ("busy", "E"), ("*", "S")],
        "signal_layers": "M2-M5",
        "supply_pin_layer": "M6",
        "chains": 1,
    },
}
UTILIZATION_TOLERANCE = 0.02
PLACED_UTILIZATION_LIMIT = 0.70
BOUNDARY_REACH_UM = 3.0                 # port flop to its pin's edge, and along the edge
ASPECT_TOLERANCE = 0.02
TAP_MASTERS = ("TAPCELL_",)
FILL_MASTERS = ("FILLER",)
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# A spare group's cells are named spare_rRRcCC_ROLE after its grid row and point, and its tie
# cells drive the nets spare_rRRcCC_high and spare_rRRcCC_low.
SPARE_NAME = re.compile(r"(spare_r\d\dc\d\d)_(\w+)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


# DEF AND LEF READING
def section(text, name):
    match = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {"path": path, "units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    box = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = box
    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    design["rows"] = [(int(x), int(y), int(nx), int(step)) for x, y, _, nx, _, step, _ in rows]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        pins.setdefault(name, []).append({
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    design["pins"] = pins
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        # The terms stop at the first option, so a routed net's points are not read as pins.
        terms = re.split(r"\s\+\s", rest, maxsplit=1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", terms)
    design["nets"] = nets
    design["special_layers"] = {}
    for entry in section(text, "SPECIALNETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+", match.group(2)))
            design["special_layers"][match.group(1)] = layers
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


# Signal pins of each master, by direction.
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND \1\b", text, re.S):
            pins[name] = {pin: direction for pin, direction, use in
                          re.findall(r"PIN (\S+)\s+DIRECTION (\S+) ;\s+USE (\S+) ;", body)
                          if use not in ("POWER", "GROUND")}
    return pins


def read_settings(path):
    text = open(path).read()
    settings = {}
    for name, value in re.findall(r"^set (\w+) (\S.*?)\s*(?:;#.*)?$", text, re.M):
        settings[name] = value.strip()
    chains = re.search(r"set scan_chains \{(.*?)\n\}", text, re.S)
    settings["scan_chains"] = []
    if chains:
        for name, port_in, port_out, rest in re.findall(r"(\w+)\s+\{in (\S+) out (\S+) (.*)\}", chains.group(1)):
            clocks = re.search(r"clocks \{([^}]*)\}", rest)
            block = re.search(r"block (\S+)", rest)
            settings["scan_chains"].append({
                "name": name, "in": port_in, "out": port_out,
                "clocks": clocks.group(1).split() if clocks else [],
                "block": block.group(1) if block else None,
            })
    return settings


def number(setting, default=None):
    try:
        return float(re.sub(r"[{}]", "", setting).split()[0])
    except (AttributeError, IndexError, ValueError):
        return default


def unescape(name):
    return name.replace("\\", "")


# RULES
def check_outline(level, target, scan, placed, sizes, build):
    units = placed["units"]
    lx, ly, ux, uy = (v / units for v in placed["die"])
    width, height = ux - lx, uy - ly
    if "aspect" in target:
        aspect = width / height
        note(f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
        if abs(aspect - target["aspect"]) > ASPECT_TOLERANCE:
            fail(f"outline: aspect {aspect:.3f}, target {target['aspect']}")
    rows = placed["rows"]
    if not rows:
        fail("outline: no rows")
        return
    core_lx = min(r[0] for r in rows) / units
    core_ly = min(r[1] for r in rows) / units
    core_ux = max(r[0] + r[2] * r[3] for r in rows) / units
    core_uy = max(r[1] for r in rows) / units + 0.270
    core_area = (core_ux - core_lx) * (core_uy - core_ly)

    def cell_area(design):
        area = {"cells": 0.0, "macros": 0.0, "blocks": 0.0}
        for name, component in design["components"].items():
            master = component["master"]
            if master.startswith(TAP_MASTERS) or master.startswith(FILL_MASTERS):
                continue
            if master not in sizes:
                fail(f"outline: no LEF size for {master}")
                continue
            w, h = sizes[master]
            if master == "stap_cov_lane":
                area["blocks"] += lane_cell_area(build)
            elif w * h > 20.0:
                area["macros"] += w * h
            else:
                area["cells"] += w * h
        return area

    start = cell_area(scan)
    utilization = sum(start.values()) / core_area
    note(f"core {core_ux - core_lx:.2f} x {core_uy - core_ly:.2f} um, starting utilization {100 * utilization:.1f}% "
         f"(cells {start['cells']:.0f}, lane cells {start['blocks']:.0f}, memories {start['macros']:.0f} um2)")
    if "utilization" in target and abs(utilization - target["utilization"]) > UTILIZATION_TOLERANCE:
        fail(f"outline: starting utilization {100 * utilization:.1f}%, target {100 * target['utilization']:.0f}%")
    end = cell_area(placed)
    placed_utilization = sum(end.values()) / core_area
    note(f"placed utilization {100 * placed_utilization:.1f}%")
    if placed_utilization > PLACED_UTILIZATION_LIMIT:
        fail(f"outline: placed utilization {100 * placed_utilization:.1f}% over {100 * PLACED_UTILIZATION_LIMIT:.0f}%")


def lane_cell_area(build):
    path = os.path.join(os.path.dirname(os.path.normpath(build)), "stap_cov_lane", "outline.rpt")
    match = re.search(r"cell_area_um2 (\S+)", open(path).read())
    return float(match.group(1))


def check_placement(design):
    unplaced = [n for n, c in design["components"].items() if not c["placed"]]
    if unplaced:
        fail(f"placement: {len(unplaced)} instances unplaced, such as {unescape(unplaced[0])}")


def check_keep_outs(target, design, sizes):
    units = design["units"]
    halos = target.get("macro_halo", {})
    boxes = []
    for name, component in design["components"].items():
        if component["master"] in halos:
            w, h = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = component["x"] / units, component["y"] / units
            halo = halos[component["master"]]
            boxes.append((name, x - halo, y - halo, x + w + halo, y + h + halo))
    intruders = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master in halos or master not in sizes or master.startswith(TAP_MASTERS):
            continue
        w, h = sizes[master]
        x, y = component["x"] / units, component["y"] / units
        for macro, x0, y0, x1, y1 in boxes:
            if x < x1 and x0 < x + w and y < y1 and y0 < y + h:
                intruders += 1
                if intruders <= 3:
                    fail(f"keep-out: {unescape(name)} inside the halo of {unescape(macro)}")
                break
    note(f"keep-outs: {len(boxes)} macros, {intruders} cells inside a halo")


def side_of(design, pin):
    lx, ly, ux, uy = design["die"]
    distances = {"W": pin["x"] - lx, "E": ux - pin["x"], "S": pin["y"] - ly, "N": uy - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(target, design):
    wrong = 0
    count = 0
    for name, shapes in sorted(design["pins"].items()):
        for pin in shapes:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            if pin["x"] is None:
                fail(f"pins: {name} is not placed")
                continue
            expected = next(side for pattern, side in target["pin_sides"] if fnmatch.fnmatchcase(name, pattern))
            side = side_of(design, pin)
            if side != expected:
                wrong += 1
                if wrong <= 5:
                    fail(f"pins: {name} on side {side}, target {expected}")
    note(f"pins: {count} signal pins, {wrong} on a wrong side")


# Flops that register a port at the boundary must stand beside its pin.
def check_boundary_flops(target, design):
    units = design["units"]
    for pattern, port in target.get("boundary_flops", []):
        found = [(name, c) for name, c in design["components"].items() if fnmatch.fnmatchcase(unescape(name), pattern)]
        if len(found) != 1:
            fail(f"boundary: {len(found)} cells match {pattern}")
            continue
        name, cell = found[0]
        shapes = design["pins"].get(port, [])
        if len(shapes) != 1 or shapes[0]["x"] is None:
            fail(f"boundary: no placed pin {port}")
            continue
        pin = shapes[0]
        side = side_of(design, pin)
        lx, ly, ux, uy = design["die"]
        across = {"W": cell["x"] - lx, "E": ux - cell["x"], "S": cell["y"] - ly, "N": uy - cell["y"]}[side] / units
        along = abs((cell["y"] - pin["y"]) if side in "WE" else (cell["x"] - pin["x"])) / units
        if not cell["placed"] or across > BOUNDARY_REACH_UM or along > BOUNDARY_REACH_UM:
            fail(f"boundary: {unescape(name)} stands {across:.2f} um from the {side} edge and {along:.2f} um along it from {port}")
        else:
            note(f"boundary: {unescape(name)} {across:.2f} um from the edge, {along:.2f} um along it from {port}")


# Pins of fakeram_256x64 and fakeregfile_64x64 are on the left edge of the master, so
# R0 and MX keep them west and R180 and MY turn them east.
PINS_WEST = {"N", "FS"}
PINS_EAST = {"S", "FN"}


def check_macros(level, design, sizes):
    if level != "stap":
        return
    units = design["units"]
    srams = sorted((c["y"], c["x"], n, c["orient"]) for n, c in design["components"].items()
                   if c["master"] == "fakeram_256x64")
    if len(srams) != 8:
        fail(f"macros: {len(srams)} snapshot memories, target 8")
        return
    middle = (design["die"][1] + design["die"][3]) / 2
    for row_name, row in (("south", srams[:4]), ("north", srams[4:])):
        row = sorted(row, key=lambda item: item[1])
        ys = {item[0] for item in row}
        if len(ys) != 1:
            fail(f"macros: the {row_name} row is not aligned")
        flipped = all(item[0] > middle for item in row) == (row_name == "north")
        if not flipped:
            fail(f"macros: the {row_name} row lies on the wrong half")
        vertical = {"north": {"FS", "S"}, "south": {"N", "FN"}}[row_name]
        for first, second in ((row[0], row[1]), (row[2], row[3])):
            if first[3] not in PINS_EAST or second[3] not in PINS_WEST:
                fail(f"macros: pair {unescape(first[2])}, {unescape(second[2])} ({first[3]}, {second[3]}) "
                     "does not face one channel")
            for item in (first, second):
                if item[3] not in vertical:
                    fail(f"macros: {unescape(item[2])} in {item[3]} turns its control pins away from the middle")
        note(f"macros: {row_name} row {' '.join(item[3] for item in row)} at y {row[0][0] / units:.2f}")
    matrices = [(n, c) for n, c in design["components"].items() if c["master"] == "fakeregfile_64x64"]
    lanes = [c for c in design["components"].values() if c["master"] == "stap_cov_lane"]
    for name, component in matrices:
        if component["orient"] not in PINS_WEST:
            fail(f"macros: matrix memory {unescape(name)} in {component['orient']} turns its pins from the engine")
        if lanes and component["x"] < max(l["x"] for l in lanes):
            fail(f"macros: matrix memory {unescape(name)} is not east of the lanes")
    rows_east = max(item[1] for item in srams) + sizes["fakeram_256x64"][0] * units
    for lane in lanes:
        if lane["orient"] != "N" or lane["x"] < rows_east:
            fail("macros: a lane is turned or lies west of the memory rows")


def check_layers(level, target, settings, design):
    if settings.get("signal_layers") != target["signal_layers"]:
        fail(f"layers: signal layers {settings.get('signal_layers')}, target {target['signal_layers']}")
    low, high = target["signal_layers"].split("-")
    allowed = LAYER_ORDER[LAYER_ORDER.index(low) - 1:LAYER_ORDER.index(high) + 1]
    clock = settings.get("clock_layers", "")
    if not clock or any(layer not in allowed for layer in clock.split("-")):
        fail(f"layers: clock layers {clock} outside the signal layers")
    for name, shapes in design["pins"].items():
        for pin in shapes:
            if pin["use"] in ("POWER", "GROUND"):
                if "supply_pin_layer" in target and pin["layer"] != target["supply_pin_layer"]:
                    fail(f"layers: supply pin {name} on {pin['layer']}, target {target['supply_pin_layer']}")
            elif pin["layer"] not in allowed:
                fail(f"layers: pin {name} on {pin['layer']}, above the signal layers")
    if "supply_pin_layer" in target:
        if settings.get("supply_pin_layer") != target["supply_pin_layer"]:
            fail(f"layers: supply pins set on {settings.get('supply_pin_layer')}")
        if not any(p["use"] in ("POWER", "GROUND") for shapes in design["pins"].values() for p in shapes):
            fail("layers: the block has no supply pins")
    top_allowed = set(LAYER_ORDER[:LAYER_ORDER.index(high) + 1])
    for net, layers in design["special_layers"].items():
        if net not in ("VDD", "VSS"):
            fail(f"layers: special net {net}")
        extra = layers - top_allowed - set(target.get("power_layers", [])) - {target.get("supply_pin_layer")}
        if extra:
            fail(f"layers: {net} straps on {sorted(extra)}")
        missing = set(target.get("power_layers", [])) - layers
        if missing:
            fail(f"layers: {net} has no straps on {sorted(missing)}")
    note(f"layers: signals {target['signal_layers']}, clocks {clock}, supplies "
         f"{', '.join(sorted(set().union(*design['special_layers'].values())))}")


def check_scan(level, target, settings, design, in_use=frozenset()):
    nets = design["nets"]
    components = design["components"]
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    port_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    spare_flops = {n for n in flops if SPARE_NAME.fullmatch(unescape(n)) and unescape(n) not in in_use}
    repeaters = {n for n, c in components.items() if re.match(r"(BUF|INV|HB|CKINV)", c["master"])}

    # Repair may put buffers and inverter pairs on the enable and between chain elements,
    # and at the top each chain reaches its port through an AND with the scan enable.
    def through_repeaters(net):
        found = []
        inversions = {}
        stack = [(net, 0)]
        while stack:
            current, inverted = stack.pop()
            for inst, pin in nets.get(current, []):
                if (inst in repeaters or inst.startswith("scan_out_gate_")) and pin == "A":
                    odd = inverted + ("INV" in components[inst]["master"])
                    output = pin_net.get((inst, "Y"))
                    if output:
                        stack.append((output, odd))
                elif inst != "PIN":
                    found.append((inst, pin, inverted))
                else:
                    found.append(("PIN", pin, inverted))
        return found

    enable = settings.get("scan_enable", "scan_en")
    enable_pins = {(i, p) for i, p, inverted in through_repeaters(port_net.get(enable)) if not inverted % 2}
    off_enable = [f for f in flops - spare_flops if (f, "SE") not in enable_pins]
    if off_enable:
        fail(f"scan: {len(off_enable)} flops with SE off the scan enable, such as {unescape(off_enable[0])}")

    def follow(net, seen, chain_out):
        elements = []
        inversions = 0
        while True:
            loads = through_repeaters(net)
            if any(i == "PIN" and p == chain_out for i, p, _ in loads):
                return elements, inversions
            scan_loads = [(i, p, inv) for i, p, inv in loads if i != "PIN" and (
                (p == "SI" and i in flops)
                or (p == "D" and components[i]["master"].startswith("DLL"))
                or (p == "scan_in" and components[i]["master"] == "stap_cov_lane"))]
            if len(scan_loads) != 1:
                fail(f"scan: net {unescape(net)} feeds {len(scan_loads)} scan loads")
                return elements, inversions
            inst, pin, inverted = scan_loads[0]
            inversions += inverted
            if inst in seen:
                fail(f"scan: {unescape(inst)} is on the chain twice")
                return elements, inversions
            seen.add(inst)
            if pin == "SI":
                elements.append(inst)
                inversions += 1
                net = pin_net.get((inst, "QN"))
            elif pin == "D":
                net = pin_net.get((inst, "Q"))
            else:
                elements.append(inst)
                net = pin_net.get((inst, "scan_out"))
            if net is None:
                fail(f"scan: the chain stops at {unescape(inst)}")
                return elements, inversions

    chains = settings["scan_chains"]
    if len(chains) != target["chains"]:
        fail(f"scan: {len(chains)} chains set, target {target['chains']}")
    seen = set()
    stitched = set()
    lengths = []
    for chain in chains:
        start = port_net.get(chain["in"])
        if start is None or chain["out"] not in port_net:
            fail(f"scan: chain {chain['name']} has no port {chain['in']} or {chain['out']}")
            continue
        elements, inversions = follow(start, seen, chain["out"])
        stitched.update(e for e in elements if e in flops)
        if chain["block"] and elements != [chain["block"]]:
            fail(f"scan: chain {chain['name']} should hold {chain['block']} alone")
        lengths.append(f"{chain['name']} {len(elements)} ({inversions} inversions)")
    missing = flops - spare_flops - stitched
    if missing:
        fail(f"scan: {len(missing)} flops on no chain, such as {unescape(sorted(missing)[0])}")
    if stitched & spare_flops:
        fail(f"scan: {len(stitched & spare_flops)} spare flops on a chain, such as {unescape(sorted(stitched & spare_flops)[0])}")
    note(f"scan: {len(flops) - len(spare_flops)} flops, chains {', '.join(lengths)}; {len(spare_flops)} spare flops, on no chain")


# SPARE CELLS
def spare_settings(settings):
    missing = [key for key in ("spare_reach", "spare_suffix", "spare_group", "spare_tie_high") if key not in settings]
    if missing:
        fail(f"spare: no {', '.join(missing)} in the settings")
        return None
    words = settings["spare_group"].strip("{}").split()
    roles = dict(zip(words[::2], (master + settings["spare_suffix"] for master in words[1::2])))
    tie_high = set(settings["spare_tie_high"].strip("{}").split())
    reach = number(settings["spare_reach"])
    if len(words) % 2 or len(roles) != len(words) // 2 or not {"tie_high", "tie_low"} <= set(roles) \
            or not tie_high <= set(roles) or reach is None:
        fail(f"spare: cannot read the group {settings['spare_group']}, tie-high roles {settings['spare_tie_high']}"
             f" and reach {settings['spare_reach']}")
        return None
    return {"reach": reach, "roles": roles, "tie_high": tie_high}


def spare_groups(design, roles):
    groups = {}
    for name in design["components"]:
        match = SPARE_NAME.fullmatch(unescape(name))
        if not match:
            continue
        group, role = match.groups()
        if role not in roles:
            fail(f"spare: {unescape(name)} has no role in the group")
            continue
        groups.setdefault(group, {})[role] = name
    return groups


# A spare with any pin off its tied state is in use. Spares listed as in use may keep some inputs on
# their group's tie nets and drive any net, and every other spare is judged as placed.
def check_spare_ties(spare, groups, design, lef_pins, in_use=None):
    components = design["components"]
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    faults = []
    used = set()
    for group, members in sorted(groups.items()):
        high, low = f"{group}_high", f"{group}_low"
        expected = {}
        for role, name in members.items():
            master = components[name]["master"]
            if master not in lef_pins:
                faults.append(f"no LEF pins for {master}")
                continue
            for pin, direction in lef_pins[master].items():
                if direction == "INPUT":
                    expected[(name, pin)] = high if role in spare["tie_high"] else low
                elif role in ("tie_high", "tie_low"):
                    expected[(name, pin)] = high if role == "tie_high" else low
                else:
                    expected[(name, pin)] = None
        free = set()
        for role, name in members.items():
            pins = [key for key in expected if key[0] == name]
            if role in ("tie_high", "tie_low") or all(pin_net.get(key) == expected[key] for key in pins):
                continue
            used.add(name)
            if in_use is not None and unescape(name) in in_use:
                free.update(key for key in pins if lef_pins[components[name]["master"]][key[1]] == "INPUT")
                for key in pins:
                    del expected[key]
        for (inst, pin), net in sorted(expected.items()):
            actual = pin_net.get((inst, pin))
            if actual != net:
                faults.append(f"{unescape(inst)}/{pin} is on {unescape(actual) if actual else 'no net'},"
                              f" not {net or 'left open'}")
        for net in (high, low):
            if net not in design["nets"]:
                faults.append(f"{group} has no net {net}")
                continue
            others = [f"{unescape(inst)}/{pin}" for inst, pin in design["nets"][net]
                      if expected.get((inst, pin)) != net and (inst, pin) not in free]
            if others:
                faults.append(f"{net} also reaches {others[0]}" + (f" and {len(others) - 1} more" if len(others) > 1 else ""))
    return faults, used


# Nearest two groups of a point, by Manhattan distance to their member cells' boxes. The boxes are
# binned by the reach, and rings of bins are searched until no farther bin can be nearer.
def nearest_groups(x, y, bins, size, rings):
    column, row = int(x // size), int(y // size)
    best = {}
    for ring in range(rings + 1):
        for i in range(column - ring, column + ring + 1):
            for j in range(row - ring, row + ring + 1):
                if ring and abs(i - column) != ring and abs(j - row) != ring:
                    continue
                for x0, y0, x1, y1, group in bins.get((i, j), ()):
                    distance = max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)
                    if distance < best.get(group, float("inf")):
                        best[group] = distance
        ranked = sorted(best.items(), key=lambda item: item[1])[:2]
        if len(ranked) == 2 and ranked[1][1] <= ring * size:
            break
    return ranked


# Logic roles of a group, for the reach of the spares left. The tie cells are left out, since they
# stay the group's constants. Roles that differ only in a last letter (inv_a and inv_b, buf_a and
# buf_b, hold_a and hold_b, flop_a and flop_b) are one logic role, kept while either cell is unused.
def logic_role(role):
    return re.sub(r"_[a-z]$", "", role)


# The ECO's record names each spare in use on a line: cell, name, group, role, master (tab-separated).
def read_record(path):
    listed = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith("cell"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[0] != "cell":
            fail(f"spare: cannot read line {number} of {path}: {line.strip()}")
            return None
        name, group, role, master = fields[1:]
        if listed.get(name, (group, role, master)) != (group, role, master):
            fail(f"spare: {path} lists {name} twice, as {' '.join(listed[name])} and {group} {role} {master}")
            return None
        listed[name] = (group, role, master)
    if not listed:
        fail(f"spare: {path} lists no spare cell in use")
        return None
    return listed


def check_record(listed, groups, design):
    components = design["components"]
    spares = {unescape(name): (group, role) for group, members in groups.items() for role, name in members.items()}
    names = {unescape(name): name for name in components}
    for name, (group, role, master) in sorted(listed.items()):
        if name not in spares:
            fail(f"spare: the record names {name}, which is no spare cell of the layout")
            continue
        if spares[name] != (f"spare_{group}", role):
            fail(f"spare: the record gives {name} group {group} and role {role}")
        if role in ("tie_high", "tie_low"):
            fail(f"spare: the record takes the tie cell {name} into use")
        if components[names[name]]["master"] != master:
            fail(f"spare: the record gives {name} as {master}, the layout holds {components[names[name]]['master']}")


def check_spares(level, settings, design, sizes, lef_pins, gap_path, listed=None):
    spare = spare_settings(settings)
    if spare is None:
        return
    components = design["components"]
    units = design["units"]
    roles = spare["roles"]
    groups = spare_groups(design, roles)
    if not groups:
        fail("spare: no spare groups")
        return

    # mix
    incomplete = 0
    for group, members in sorted(groups.items()):
        missing = [role for role in roles if role not in members]
        wrong = [f"{role} {components[name]['master']}" for role, name in members.items()
                 if components[name]["master"] != roles[role]]
        if missing or wrong:
            incomplete += 1
            faults = ([f"lacks {' '.join(missing)}"] if missing else []) + ([f"holds {', '.join(wrong)}"] if wrong else [])
            if incomplete <= 5:
                fail(f"spare: {group} {' and '.join(faults)}")
    if incomplete > 5:
        fail(f"spare: {incomplete - 5} more groups with a wrong mix")

    # spares in use
    if listed is not None:
        check_record(listed, groups, design)
    faults, used = check_spare_ties(spare, groups, design, lef_pins, set(listed) if listed is not None else None)
    if listed is not None:
        for name in sorted(used):
            if unescape(name) not in listed:
                fail(f"spare: {unescape(name)} is in use but not in the record")
        for name in sorted(set(listed) - {unescape(name) for name in used}):
            fail(f"spare: {name} is listed in use but still on its ties")
    for fault in faults[:5]:
        fail(f"spare: {fault}")
    if len(faults) > 5:
        fail(f"spare: {len(faults) - 5} more tie faults")
    ties = not faults

    # groups left
    serving = set(groups)
    if listed is not None:
        logic_roles = {logic_role(role) for role in roles if role not in ("tie_high", "tie_low")}
        for group, members in sorted(groups.items()):
            left = {logic_role(role) for role, name in members.items() if name not in used}
            lacking = sorted(logic_roles - left)
            if lacking:
                serving.discard(group)
                note(f"spare: {group} has no unused {', '.join(lacking)}")
        note(f"spare: {len(serving)} of {len(groups)} groups keep every logic role ({', '.join(sorted(logic_roles))})")

    # reach
    def box(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / units, component["y"] / units
        return x, y, x + width, y + height

    reach = spare["reach"]
    spare_names = {name for members in groups.values() for name in members.values()}

    # On a final layout the clock tree and the hold and repair buffers count as placed cells, as the
    # placement's buffers do on the placed layout, and so do the spares in use.
    left_out = spare_names - used if listed is not None else spare_names
    bins = {}
    for group, members in groups.items():
        if group not in serving:
            continue
        for name in members.values():
            if not components[name]["placed"] or components[name]["master"] not in sizes:
                continue
            x0, y0, x1, y1 = box(components[name])
            for i in range(int(x0 // reach), int(x1 // reach) + 1):
                for j in range(int(y0 // reach), int(y1 // reach) + 1):
                    bins.setdefault((i, j), []).append((x0, y0, x1, y1, group))
    lx, ly, ux, uy = (v / units for v in design["die"])
    rings = int(max(ux - lx, uy - ly) // reach) + 2
    cells = 0
    beyond = 0
    worst = (-1.0, None, None, None)
    gaps = {}
    centres = {}
    for name, component in components.items():
        master = component["master"]
        if name in left_out or master.startswith(TAP_MASTERS) or master.startswith(FILL_MASTERS) \
                or not STANDARD_CELL.search(master) or not component["placed"] or master not in sizes:
            continue
        cells += 1
        x0, y0, x1, y1 = box(component)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        centres.setdefault((int(x // reach), int(y // reach)), []).append((x, y))
        ranked = nearest_groups(x, y, bins, reach, rings)
        if not ranked:
            fail("spare: no placed group" if listed is None else "spare: no group keeps every logic role")
            return
        nearest, distance = ranked[0]
        beyond += distance > reach + 1e-6
        if distance > worst[0]:
            worst = (distance, name, (x, y), nearest)
        second = ranked[1][1] if len(ranked) > 1 else float("inf")
        if second > gaps.get(nearest, (-1.0,))[0]:
            gaps[nearest] = (second, name)
    if not cells:
        fail("spare: no placed standard cells")
        return
    distance, name, (x, y), nearest = worst
    kind = "reach" if listed is None else "reach of the spares left"
    message = (f"{kind} {distance:.2f} um (limit {reach:.1f}) from {unescape(name)} at ({x:.2f}, {y:.2f}) to {nearest},"
               f" {beyond} of {cells} cells beyond")
    # An ECO uses up the spares beside its logic and cannot place new ones, so after it the reach of
    # the spares left is a figure of what a later fix would find, and the rule holds for the spares
    # as placed.
    if beyond and listed is None:
        fail(f"spare: {message}")
    else:
        note(f"spare: worst {message}")
    if listed is None:
        print(f"FIGURE {level}_spare_worst_reach_um {distance:.2f}")
    else:
        print(f"FIGURE {level}_spare_left_worst_reach_um {distance:.2f}")
        print(f"FIGURE {level}_spare_left_cells_beyond {beyond}")
        print(f"FIGURE {level}_spare_left_groups {len(serving)}")

    # idle groups
    # A group with no placed standard cell within the reach serves no cell, as along an edge or a
    # memory. They are counted, not failed, because only a new placement can move them.
    idle = []
    for group, members in sorted(groups.items()):
        boxes = [box(components[name]) for name in members.values()
                 if components[name]["placed"] and components[name]["master"] in sizes]
        if not boxes:
            continue
        gx0, gy0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        gx1, gy1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        served = any(min(max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1) for x0, y0, x1, y1 in boxes)
                     <= reach + 1e-6
                     for i in range(int((gx0 - reach) // reach), int((gx1 + reach) // reach) + 1)
                     for j in range(int((gy0 - reach) // reach), int((gy1 + reach) // reach) + 1)
                     for x, y in centres.get((i, j), ()))
        if not served:
            idle.append((group, gx0, gy0))
    named = ", ".join(f"{group} at ({x:.1f}, {y:.1f})" for group, x, y in idle[:4])
    note(f"spare: {len(idle)} of {len(groups)} groups have no placed standard cell within {reach:.1f} um"
         + (f": {named}" + (f" and {len(idle) - 4} more" if len(idle) > 4 else "") if idle else ""))
    print(f"FIGURE {level}_spare_groups_out_of_reach {len(idle)}")

    # count
    count = len(spare_names)
    others = cells - len(spare_names - left_out)
    share = 100.0 * count / (others + count) if others + count else 0.0
    note(f"spare: {len(groups)} groups of {len(roles)} cells, {count} spare cells, {share:.2f}% of {others + count} placed"
         f" standard cells, taps {'left out' if listed is None else 'and fill left out'};"
         f" mix {'right' if not incomplete else 'wrong'}, ties {'right' if ties else 'wrong'}")
    print(f"FIGURE {level}_spare_groups {len(groups)}")
    print(f"FIGURE {level}_spare_cells {count}")
    print(f"FIGURE {level}_spare_share_pct {share:.2f}")

    # in use
    if listed is not None:
        by_group = {}
        by_role = {}
        for group, members in sorted(groups.items()):
            for role, name in members.items():
                if name in used:
                    by_group[group] = by_group.get(group, 0) + 1
                    by_role[role] = by_role.get(role, 0) + 1
        note(f"spare: {len(used)} spares in use, " + ", ".join(f"{count} of {group}" for group, count in by_group.items()))
        print(f"FIGURE {level}_spares_in_use {len(used)}")
        for group, count in by_group.items():
            print(f"FIGURE {level}_spares_in_use_group_{group} {count}")
        for role in roles:
            if role in by_role:
                print(f"FIGURE {level}_spares_in_use_role_{role} {by_role[role]}")

    # The group whose removal leaves the farthest cell is named, and a copy of the layout without it
    # is written for the check to fail on.
    if not gaps:
        return
    group, (gap, name) = max(gaps.items(), key=lambda item: item[1][0])
    note(f"spare: without {group} the worst {kind} would be {gap:.2f} um, at {unescape(name)}")
    if gap_path:
        write_without_group(design["path"], gap_path, group)
        note(f"spare: {gap_path} holds the layout without {group}")


def write_without_group(source, target, group):
    kept = []
    part = None
    dropped = {}
    skip = False
    for line in open(source).read().split("\n"):
        header = re.match(r"(COMPONENTS|NETS) \d+ ;$", line)
        if header:
            part = header.group(1)
            dropped[part] = 0
            skip = False
        elif part and line == f"END {part}":
            part = None
            skip = False
        elif part:
            entry = re.match(r"\s*- (\S+)", line)
            if entry:
                skip = unescape(entry.group(1)).startswith(group + "_")
                dropped[part] += skip
            if skip:
                continue
        kept.append(line)
    text = "\n".join(kept)
    for part, count in dropped.items():
        text = re.sub(rf"^{part} (\d+) ;$", lambda match: f"{part} {int(match.group(1)) - count} ;", text,
                      count=1, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--build", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", help="default flow/LEVEL.cfg.tcl")
    parser.add_argument("--def", dest="placed", help="default BUILD/6_placed.def")
    parser.add_argument("--start-def", help="the netlist that sized the outline, default BUILD/3_scan.def")
    parser.add_argument("--gap-def", help="write here a copy of the placed DEF without the spare group whose removal"
                        " leaves the widest gap")
    parser.add_argument("--in-use", help="the ECO's record of the spares in use, which --def is judged with")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings_path = args.settings or os.path.join("flow", f"{args.level}.cfg.tcl")
    placed_path = args.placed or os.path.join(args.build, "6_placed.def")
    scan_path = args.start_def or os.path.join(args.build, "3_scan.def")
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.platform, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeregfile_64x64")]
    if args.level == "stap":
        lefs.append(os.path.join(os.path.dirname(os.path.normpath(args.build)), "stap_cov_lane", "stap_cov_lane.lef"))
    for path in [settings_path, placed_path, scan_path] + lefs + ([args.in_use] if args.in_use else []):
        if not os.path.exists(path):
            print(f"FAIL missing input {path}")
            return 1

    if args.gap_def and os.path.exists(args.gap_def):
        os.remove(args.gap_def)

    print(f"check_floorplan: {args.level}, {placed_path}")
    sizes = read_lef_sizes(lefs)
    lef_pins = read_lef_pins(lefs)
    settings = read_settings(settings_path)
    placed = read_def(placed_path)
    scan = read_def(scan_path)
    listed = read_record(args.in_use) if args.in_use else None
    if args.in_use and listed is None:
        print(f"check_floorplan: {args.level} FAILED, {len(failures)} faults")
        return 1
    check_outline(args.level, target, scan, placed, sizes, args.build)
    check_placement(placed)
    check_keep_outs(target, placed, sizes)
    check_pins(target, placed)
    check_boundary_flops(target, placed)
    check_macros(args.level, placed, sizes)
    check_layers(args.level, target, settings, placed)
    check_scan(args.level, target, settings, placed, set(listed or ()))
    check_spares(args.level, settings, placed, sizes, lef_pins, args.gap_def, listed)
    if args.gap_def and not os.path.exists(args.gap_def):
        fail(f"spare: no layout written without a group to {args.gap_def}")
    print(f"check_floorplan: {args.level} {'FAILED' if failures else 'passed'}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
