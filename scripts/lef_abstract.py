#!/usr/bin/env python3
# ==============================================================================
# lef_abstract.py
# Block abstract with pins, supply straps and simple obstructions
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("raw", help="abstract written by the router")
parser.add_argument("settings", help="flow/settings.tcl")
parser.add_argument("output")
parser.add_argument("--clearance", type=float, default=0.1,
                    help="room in um kept open beyond the deepest pin of an edge")
arguments = parser.parse_args()

obstructed_layers = [f"M{index}" for index in range(1, 9)]
supply_layer = "M9"

# ------------------------------------------------------------------------------
# Keep-out from the settings
# ------------------------------------------------------------------------------

settings = {}
for line in open(arguments.settings):
    match = re.match(r"\s*set\s+flow\((\w+)\)\s+(\{[^}]*\}|\S+)", line)
    if match:
        settings[match.group(1)] = match.group(2).strip("{}")

try:
    keepout_size = float(settings["keepout_size"])
    keepout_halo = float(settings["keepout_halo"])
    keepout_layers = settings["keepout_layers"].split()
except KeyError as missing:
    sys.exit(f"lef_abstract: no flow({missing.args[0]}) in {arguments.settings}")

# ------------------------------------------------------------------------------
# Router's abstract
# ------------------------------------------------------------------------------

text = open(arguments.raw).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
if not macro:
    sys.exit(f"lef_abstract: no MACRO in {arguments.raw}")
name, body = macro.group(1), macro.group(2)

size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
if not size:
    sys.exit("lef_abstract: no SIZE")
width, height = float(size.group(1)), float(size.group(2))

head = text[:macro.start()]
head = "".join(line + "\n" for line in head.splitlines() if not line.startswith("#"))
first_pin = body.find("  PIN ")
macro_lines = [line for line in body[:first_pin].splitlines()
               if re.match(r"\s*(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY|SITE)\b", line)]

pins = re.findall(r"^(  PIN (\S+)\n.*?^  END \2\n)", body, re.S | re.M)
if not pins:
    sys.exit("lef_abstract: no PIN")

# ------------------------------------------------------------------------------
# Pin depth at each edge and layer
# ------------------------------------------------------------------------------

# The obstruction of a layer is pulled back from an edge by the deepest pin of
# that layer there plus the clearance, so that a pin is reached from inside
# the block as well as from outside.
depth = {}
epsilon = 1e-6
for block, pin_name in pins:
    if re.search(r"USE (POWER|GROUND)", block):
        continue
    layer = None
    for line in block.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if not match:
            continue
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        reach = {"west": x1 if x0 < epsilon else None,
                 "east": width - x0 if x1 > width - epsilon else None,
                 "south": y1 if y0 < epsilon else None,
                 "north": height - y0 if y1 > height - epsilon else None}
        edges = [edge for edge, value in reach.items() if value is not None]
        if not edges:
            sys.exit(f"lef_abstract: pin {pin_name} is on no edge")
        for edge in edges:
            key = (layer, edge)
            depth[key] = max(depth.get(key, 0.0), reach[edge])

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

def pullback(layer, edge):
    if (layer, edge) not in depth:
        return 0.0
    return round(depth[(layer, edge)] + arguments.clearance, 3)

keepout_x = width - keepout_size - keepout_halo
keepout_y = height - keepout_size - keepout_halo

obstructions = {}
for layer in obstructed_layers:
    x0 = pullback(layer, "west")
    y0 = pullback(layer, "south")
    x1 = width - pullback(layer, "east")
    y1 = height - pullback(layer, "north")
    if layer in keepout_layers:
        rects = [(x0, y0, x1, min(y1, keepout_y)),
                 (x0, keepout_y, min(x1, keepout_x), y1)]
    else:
        rects = [(x0, y0, x1, y1)]
    obstructions[layer] = [rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1]]

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# The router gives the supplies as pins on the M9 straps; any shape of theirs
# on another layer would make the abstract disagree with the grid.
for block, pin_name in pins:
    if re.search(r"USE (POWER|GROUND)", block):
        layers = set(re.findall(r"LAYER (\S+)", block))
        if layers != {supply_layer}:
            sys.exit(f"lef_abstract: supply pin {pin_name} on {sorted(layers)}, not {supply_layer} alone")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")

with open(arguments.output, "w") as output:
    output.write(f"# Abstract of {name} by lef_abstract.py from the router's abstract\n")
    output.write(head)
    output.write(f"MACRO {name}\n")
    for line in macro_lines:
        output.write(line + "\n")
    for block, pin_name in pins:
        output.write(block)
    output.write("  OBS\n")
    for layer in obstructed_layers:
        output.write(f"    LAYER {layer} ;\n")
        for rect in obstructions[layer]:
            output.write("      RECT  " + " ".join(number(value) for value in rect) + " ;\n")
    output.write("  END\n")
    output.write(f"END {name}\n\nEND LIBRARY\n")

signal_pins = sum(1 for block, pin_name in pins if not re.search(r"USE (POWER|GROUND)", block))
print(f"lef_abstract: {name} {number(width)} x {number(height)} um, {signal_pins} signal pins, "
      f"{len(pins) - signal_pins} supply pins")
for layer in obstructed_layers:
    edges = " ".join(f"{edge} {pullback(layer, edge)}" for edge in ("west", "south", "east", "north")
                     if pullback(layer, edge))
    print(f"lef_abstract: {layer} {len(obstructions[layer])} obstruction rects"
          + (f", pulled back {edges}" if edges else ""))
