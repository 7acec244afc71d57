#!/usr/bin/env python3
# ==============================================================================
# gating.py
# Gated flops, idle clocking, SLVT share and clock tree
# ==============================================================================

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from activity import FLOP, OUTPUT_PINS, PASS_THROUGH, PHYSICAL, read_netlist
from common import CheckError, command, figure, layout_netlist, main, note, require, run, summary_to

GATED_SHARE_MIN = 92.0
IDLE_FLOPS_MAX = 100
SLVT_SHARE_MAX = 35.0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--routed", default="")
    parser.add_argument("--routed-def", default="")
    parser.add_argument("--placed-def", default="")
    parser.add_argument("--placed-netlist", default="")
    parser.add_argument("--cts-def", default="")
    parser.add_argument("--netlist", default="", help="a netlist to use in place of the layout's")
    parser.add_argument("--idle-toggles", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--summary", default="", help="JSON file for the figures")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def clock_gate_of(net, drivers):
    """The clock gate above a clock net, through buffers and inverters, or None."""
    for depth in range(64):
        if net not in drivers:
            return None
        master, instance, pins = drivers[net]
        if master.startswith("ICG"):
            return instance
        if not PASS_THROUGH.match(master) or "A" not in pins:
            return None
        net = pins["A"]
    raise CheckError(f"clock path above {net} is deeper than 64 cells")


def netlist_figures(netlist, stage, idle_toggles):
    cells = [cell for cell in read_netlist(netlist) if not PHYSICAL.match(cell[0])]
    drivers = {}
    for cell in cells:
        for pin, net in cell[2].items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell

    flops = [cell for cell in cells if FLOP.match(cell[0])]
    if not flops:
        raise CheckError(f"{netlist}: no flops")
    gated = 0
    clocked = []
    for master, instance, pins in flops:
        clock = pins.get("CLK")
        if clock is None:
            raise CheckError(f"flop {instance} has no clock net")
        if clock_gate_of(clock, drivers):
            gated += 1
        if idle_toggles.get(clock, 0) > 0:
            clocked.append(instance)

    standard = [cell for cell in cells if cell[0].endswith(("_R", "_L", "_SL"))]
    slvt = sum(1 for cell in standard if cell[0].endswith("_SL"))
    gates = sum(1 for cell in standard if cell[0].startswith("ICG"))

    gated_share = 100.0 * gated / len(flops)
    slvt_share = 100.0 * slvt / len(standard)
    source = f"{stage} netlist"
    figure("flops", len(flops), "flops", source)
    figure("clock_gates", gates, "cells", source)
    figure("gated_flops", gated, "flops", source)
    figure("gated_flop_share_pct", gated_share, "%", source)
    figure("gated_flop_share_limit_pct", GATED_SHARE_MIN, "%", "specification, at least")
    figure("idle_clocked_flops", len(clocked), "flops", f"{source}, idle run")
    figure("idle_clocked_flops_limit", IDLE_FLOPS_MAX, "flops", "specification, at most")
    figure("standard_cells", len(standard), "cells", source)
    figure("slvt_cells", slvt, "cells", source)
    figure("slvt_share_pct", slvt_share, "%", f"{source}, of standard cells")
    figure("slvt_share_limit_pct", SLVT_SHARE_MAX, "%", "specification, at most")

    # Group the flops clocked in idle by unit, which is what a reader of
    # an over-budget figure needs first.
    units = {}
    for instance in clocked:
        unit = instance.split(".")[0]
        units[unit] = units.get(unit, 0) + 1
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"clocked in idle: {count:6d} flops in {unit}")

    passed = True
    for label, value, limit, upper in (("gated flop share", gated_share, GATED_SHARE_MIN, False),
                                       ("flops clocked in idle", len(clocked), IDLE_FLOPS_MAX, True),
                                       ("SLVT share", slvt_share, SLVT_SHARE_MAX, True)):
        good = value <= limit if upper else value >= limit
        print(f"{label}: {value:.1f} against {'at most' if upper else 'at least'} {limit}: "
              f"{'pass' if good else 'FAIL'}")
        passed = passed and good
    return passed


def layout_figures(build, def_path, stage):
    log_path = os.path.join(build, "layout_figures.log")
    env = dict(os.environ, DEF=def_path, STAGE=stage, SDC=options.sdc)
    run(command("CHECKS_TCL") + ["checks/layout_figures.tcl"], log_path, options.timeout, env=env)

    # Insertion delay of each clock from the latency report: the rising
    # edge's earliest and latest register, macros included.
    found = {}
    clock = None
    edge = None
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "LAYOUT":
                found[fields[1]] = float(fields[2])
            elif len(fields) == 2 and fields[0] == "Clock":
                clock = fields[1]
            elif len(fields) == 3 and fields[1] == "->":
                edge = fields[0]
            elif len(fields) == 3 and fields[2] == "latency" and clock and edge == "rise":
                found[f"{clock}_insertion_min_ps"] = float(fields[0])
                found[f"{clock}_insertion_max_ps"] = float(fields[1])
            elif len(fields) == 2 and fields[1] == "skew" and clock and edge == "rise":
                found[f"{clock}_latency_spread_ps"] = float(fields[0])
    if "utilization_pct" not in found:
        raise CheckError(f"no utilization in {log_path}")
    units = {"_pct": "%", "_um2": "um2", "_ps": "ps"}
    for name, value in found.items():
        unit = next((text for suffix, text in units.items() if name.endswith(suffix)), "")
        figure(name, value, unit, f"{stage} DEF")
    return found


def check():
    os.makedirs(options.build, exist_ok=True)
    summary_to(options.summary)
    with open(require(options.idle_toggles, "idle activity")) as source:
        idle_toggles = json.load(source)
    if options.netlist:
        netlist = require(options.netlist, "netlist")
        stage = "given"
        note(f"netlist {netlist}")
    else:
        netlist, stage = layout_netlist(options.routed, options.placed_def, options.placed_netlist)
    passed = netlist_figures(netlist, stage, idle_toggles)
    if options.netlist:
        return passed

    # Skew and insertion delay need a clock tree: the routed layout once it
    # exists, else the clock tree stage's.
    if options.routed_def and os.path.isfile(options.routed_def):
        layout_figures(options.build, options.routed_def, "routed")
    elif options.cts_def and os.path.isfile(options.cts_def):
        note(f"clock figures from {options.cts_def} (clock tree, not routed yet)")
        layout_figures(options.build, options.cts_def, "cts")
    else:
        note("no clock tree yet: skew and insertion delay not measured")
        layout_figures(options.build, require(options.placed_def, "placed DEF"), "placed")
        passed = False
    return passed


if __name__ == "__main__":
    options = arguments()
    main(check)
