#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py
# Read-back of the block abstract against the routed DEF
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("def_file", metavar="def")
parser.add_argument("--margin", type=float, default=1.0,
                    help="band in um along the edges that obstructions need not cover")
parser.add_argument("--gds", help="merged GDS whose macro cells must hold layout")
parser.add_argument("--macros", default=os.environ.get("MACROS", ""),
                    help="macro masters, separated by spaces")
arguments = parser.parse_args()

metal_layers = [f"M{index}" for index in range(1, 10)]
obstructed_layers = metal_layers[:8]
supply_layer = "M9"
supply_uses = {"VDD": "POWER", "VSS": "GROUND"}
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]

# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

die = None
units = None
def_pins = {}
keepout = defaultdict(list)
straps = defaultdict(list)

section = None
pin = None
special_net = None
with open(arguments.def_file) as lines:
    for line in lines:
        if line.startswith("NETS "):
            break
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            continue
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = tuple(int(value) / units for value in match.groups())
            continue
        match = re.match(r"(PINS|BLOCKAGES|SPECIALNETS) \d+", line)
        if match:
            section = match.group(1)
            continue
        if line.startswith("END "):
            section = None
            continue

        if section == "PINS":
            match = re.match(r"\s+- (\S+) \+ NET (\S+)", line)
            if match:
                use = re.search(r"\+ USE (\w+)", line)
                pin = {"name": match.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": [], "at": None}
                def_pins[pin["name"]] = pin
                continue
            match = re.match(r"\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pin["shapes"].append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
                continue
            match = re.match(r"\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                if match.group(3) != "N":
                    fail(f"DEF pin {pin['name']} placed {match.group(3)}, only N is read")
                pin["at"] = (int(match.group(1)), int(match.group(2)))
                continue
            if line.strip() in ("+ PORT", ""):
                continue
            fail(f"DEF PINS line not read: {line.strip()}")

        elif section == "BLOCKAGES":
            match = re.match(r"\s+- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                keepout[match.group(1)].append(tuple(int(value) / units for value in match.groups()[1:]))

        elif section == "SPECIALNETS":
            match = re.match(r"\s+- (\S+)", line)
            if match:
                special_net = match.group(1)
                continue
            match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match and match.group(1) == supply_layer:
                half = int(match.group(2)) / 2
                x0, y0 = int(match.group(3)), int(match.group(4))
                x1 = x0 if match.group(5) == "*" else int(match.group(5))
                y1 = y0 if match.group(6) == "*" else int(match.group(6))
                if x0 == x1:
                    rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                straps[special_net].append(tuple(value / units for value in rect))

if die is None or not def_pins:
    sys.exit(f"FAIL  no DIEAREA or PINS read from {arguments.def_file}")
if not any(keepout.get(layer) for layer in metal_layers):
    fail("no keep-out on a routing layer in the DEF's BLOCKAGES")
if not straps:
    fail(f"no {supply_layer} straps in the DEF's SPECIALNETS")

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

text = open(arguments.lef).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
if not macro:
    sys.exit(f"FAIL  no MACRO in {arguments.lef}")
body = macro.group(2)

lef_pins = {}
for block, name in re.findall(r"^(  PIN (\S+)\n.*?^  END \2\n)", body, re.S | re.M):
    use = re.search(r"USE (\w+)", block)
    shapes = []
    layer = None
    for line in block.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if match:
            shapes.append((layer, tuple(float(value) for value in match.groups())))
    lef_pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

obstructions = defaultdict(list)
obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
if obs:
    layer = None
    for line in obs.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            obstructions.setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if match:
            obstructions[layer].append(tuple(float(value) for value in match.groups()))
            continue
        fail(f"OBS line not read: {line.strip()}")
else:
    fail("no OBS")

# ------------------------------------------------------------------------------
# Size and layers
# ------------------------------------------------------------------------------

size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
die_size = (die[2] - die[0], die[3] - die[1])
if not size or (float(size.group(1)), float(size.group(2))) != die_size:
    fail(f"SIZE {size.groups() if size else None} is not the die's {die_size[0]} x {die_size[1]}")
if die[:2] != (0, 0) or (origin and (float(origin.group(1)), float(origin.group(2))) != (0, 0)):
    fail("die or abstract does not start at the origin")

layers_used = set(re.findall(r"LAYER (\S+) ;", body))
foreign = sorted(layers_used - set(metal_layers))
if foreign:
    fail(f"layers other than metal: {' '.join(foreign)}")

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

def edge_of(rect):
    edges = []
    if rect[0] <= die[0]:
        edges.append("west")
    if rect[2] >= die[2]:
        edges.append("east")
    if rect[1] <= die[1]:
        edges.append("south")
    if rect[3] >= die[3]:
        edges.append("north")
    return "+".join(edges) or "inside"


pin_count = Counter()
for name, pin in sorted(def_pins.items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if pin["at"] is None:
        fail(f"DEF pin {name} is not placed")
        continue
    expected = sorted((layer, tuple(round((value + pin["at"][index % 2]) / units, 3)
                                    for index, value in enumerate(box)))
                      for layer, box in pin["shapes"])
    if name not in lef_pins:
        fail(f"pin {name} of the DEF is missing from the abstract")
        continue
    found = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in lef_pins[name]["shapes"])
    if found != expected:
        fail(f"pin {name}: abstract {found} against DEF {expected}")
        continue
    for layer, box in expected:
        edge = edge_of(box)
        if edge == "inside":
            fail(f"pin {name} on {layer} is on no edge")
        pin_count[(edge, layer)] += 1
        for obstruction in obstructions.get(layer, []):
            if overlaps(obstruction, box):
                fail(f"pin {name} on {layer} lies under the obstruction {obstruction}")

extra = sorted(name for name in lef_pins if name not in def_pins)
if extra:
    fail(f"pins of the abstract that the DEF lacks: {' '.join(extra[:10])}")

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

for layer in metal_layers:
    for zone in keepout.get(layer, []):
        for obstruction in obstructions.get(layer, []):
            if overlaps(zone, obstruction):
                fail(f"{layer} obstruction {obstruction} reaches into the keep-out {zone}")
        for name, pin in lef_pins.items():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer and overlaps(zone, box):
                    fail(f"pin {name} on {layer} lies in the keep-out {zone}")

# ------------------------------------------------------------------------------
# Obstruction cover
# ------------------------------------------------------------------------------

# Points on a 0.5 um grid away from the edges must be under an obstruction on
# every layer up to M8, except inside the keep-out of that layer.
step = 0.5
samples = [(die[0] + arguments.margin + step * column, die[1] + arguments.margin + step * row)
           for column in range(int((die_size[0] - 2 * arguments.margin) / step) + 1)
           for row in range(int((die_size[1] - 2 * arguments.margin) / step) + 1)]
for layer in obstructed_layers:
    rects = obstructions.get(layer, [])
    if not rects:
        fail(f"no obstruction on {layer}")
        continue
    zones = keepout.get(layer, [])
    open_points = 0
    for x, y in samples:
        point = (x, y, x, y)
        if any(covers(zone, point) for zone in zones):
            continue
        if not any(covers(rect, point) for rect in rects):
            open_points += 1
    if open_points:
        fail(f"{layer} obstructions leave {open_points} points of the block open")

# ------------------------------------------------------------------------------
# Supply straps
# ------------------------------------------------------------------------------

strap_count = Counter()
for net, use in supply_uses.items():
    pin = lef_pins.get(net)
    if pin is None:
        fail(f"no supply pin {net}")
        continue
    if pin["use"] != use:
        fail(f"supply pin {net} has USE {pin['use']}, not {use}")
    layers = {layer for layer, box in pin["shapes"]}
    if layers != {supply_layer}:
        fail(f"supply pin {net} on {sorted(layers)}, not {supply_layer} alone")
    for strap in straps.get(net, []):
        if any(layer == supply_layer and covers(box, strap) for layer, box in pin["shapes"]):
            strap_count[net] += 1
        else:
            fail(f"{net} strap {strap} is not a pin shape of the abstract")
    if not straps.get(net):
        fail(f"no {supply_layer} strap of {net} in the DEF")
for net in straps:
    if net not in supply_uses:
        fail(f"{supply_layer} strap of an unknown net {net}")

# ------------------------------------------------------------------------------
# Macro layouts in the GDS
# ------------------------------------------------------------------------------

# A macro that the merge found no layout for is left as an empty cell, which
# a top-level stream would take for the macro itself.
macro_summary = []
if arguments.gds:
    import klayout.db as db

    if not arguments.macros.split():
        fail("no macro masters named for the GDS read-back")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(macro.group(1))
    if top is None:
        fail(f"no cell {macro.group(1)} in {arguments.gds}")
    for master in arguments.macros.split():
        cell = layout.cell(master)
        if cell is None:
            fail(f"no cell {master} in {arguments.gds}")
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index()) if top else 0
        macro_summary.append(f"{master} {placed} placed, {shapes} shapes, {cell.child_cells()} subcells")
        if cell.is_empty() or cell.bbox().empty():
            fail(f"macro {master} is an empty cell in {arguments.gds}")
        if not placed:
            fail(f"macro {master} is not placed in {macro.group(1)}")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

print(f"abstract: SIZE {size.group(1)} BY {size.group(2)}, die {die_size[0]} x {die_size[1]}")
for edge, layer in sorted(pin_count):
    print(f"abstract: {pin_count[(edge, layer)]:5d} signal pins on the {edge} edge, {layer}")
print(f"abstract: {sum(pin_count.values())} signal pins of {sum(1 for pin in def_pins.values() if pin['use'] not in ('POWER', 'GROUND'))} in the DEF")
for layer in obstructed_layers:
    zones = " ".join(f"({' '.join(f'{value:g}' for value in zone)})" for zone in keepout.get(layer, []))
    print(f"abstract: {layer} {len(obstructions.get(layer, []))} obstruction rects"
          + (f", open over the keep-out {zones}" if zones else ""))
for net in supply_uses:
    print(f"abstract: {net} {strap_count[net]} of {len(straps.get(net, []))} {supply_layer} straps as pin shapes")

for line in macro_summary:
    print(f"gds: {line}")

checked = f"abstract {arguments.lef}" + (f", macros in {arguments.gds}" if arguments.gds else "")
if failures:
    print(f"FAIL  {checked}: {len(failures)} faults")
    sys.exit(1)
print(f"PASS  {checked}")
