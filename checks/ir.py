#!/usr/bin/env python3
# ==============================================================================
# ir.py
# Static IR drop at 1.25 times full load
# ==============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, figure, main, note, require, summary_to

LOAD_FACTOR = 1.25
DROP_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
RAIL_TEXT = re.compile(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with its ir check")
    parser.add_argument("--layout", default="", help="the DEF that the sign-off run must postdate")
    parser.add_argument("--summary", default="", help="JSON file for the figures")
    return parser.parse_args()


def value_of(entry):
    # The report gives a figure as a number or as a table with its value
    if isinstance(entry, dict):
        if "value" not in entry:
            raise CheckError(f"figure without a value: {entry}")
        return float(entry["value"])
    return float(entry)


def log_value(path, label, unit):
    """A value from the grid solver's summary, such as 'Total power : 8.23e-02 W'."""
    with open(require(path, "sign-off ir log")) as log:
        for line in log:
            name, colon, value = line.partition(":")
            if colon and name.strip() == label:
                fields = value.split()
                if len(fields) == 2 and fields[1] == unit:
                    return float(fields[0])
    raise CheckError(f"{path} gives no '{label}' in {unit}")


def rail_figures(report_path, report, ir):
    """Drop per rail at full load and scaled, where it peaks, and the power
    that the sign-off run loaded the grid with."""
    figures = report.get("figures", {})
    for name, label in (("power_mw", "total"), ("macro_power_mw", "macros, Liberty and power.macro_mw")):
        if name not in figures:
            raise CheckError(f"{report_path} gives no {name}")
        figure(f"ir_load_{name}", value_of(figures[name]), "mW", f"sign-off workload run, TT, {label}")

    items = {item.get("name"): item for item in ir.get("items", [])}
    folder = os.path.join(os.path.dirname(report_path), "ir")
    supply = log_value(os.path.join(folder, "VDD.log"), "Supply voltage", "V")
    if supply <= 0:
        raise CheckError(f"supply of {supply} V in {folder}/VDD.log")
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise CheckError(f"{report_path} gives no drop on {rail}")
        match = RAIL_TEXT.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{report_path}: unparsed drop on {rail}: {item.get('text')}")
        percent = float(match.group(1))
        instance, x, y = match.group(3), float(match.group(4)), float(match.group(5))

        # The report rounds the drop to 0.1 mV, so the figure is taken from the percentage.
        millivolts = 10.0 * percent * supply
        if abs(millivolts - float(match.group(2))) > 0.06:
            raise CheckError(f"{report_path}: {match.group(2)} mV on {rail} is not {percent} % of {supply} V")

        # The solver's log must tell of the same drop, or the ir folder is from another run.
        log = os.path.join(folder, f"{rail}.log")
        logged = log_value(log, "Percentage drop", "%")
        if abs(logged - percent) > 0.01:
            raise CheckError(f"{log} gives {logged} % on {rail}, the report {percent} %")
        name = f"ir_{rail.lower()}"
        source = f"sign-off ir, {rail}"
        scaled = f"{source}, {LOAD_FACTOR} times full load"
        figure(f"{name}_drop_pct", percent, "%", f"{source}, full load")
        figure(f"{name}_drop_mv", millivolts, "mV", f"{source}, full load")
        figure(f"{name}_drop_125_pct", LOAD_FACTOR * percent, "%", scaled)
        figure(f"{name}_drop_125_mv", LOAD_FACTOR * millivolts, "mV", scaled)
        figure(f"{name}_peak_instance", instance, "", source)
        figure(f"{name}_peak_x_um", x, "um", source, digits=6)
        figure(f"{name}_peak_y_um", y, "um", source, digits=6)
        figure(f"{name}_load_mw", 1000.0 * log_value(log, "Total power", "W"), "mW", source)


def check():
    options = arguments()
    summary_to(options.summary)
    report_path = require(options.report, "sign-off report")
    if options.layout:
        layout = require(options.layout, "routed DEF")
        if os.path.getmtime(report_path) < os.path.getmtime(layout):
            raise CheckError(f"{report_path} is older than {layout}: run sign-off on this layout first")
    with open(report_path) as source:
        report = json.load(source)

    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise CheckError(f"{report_path} holds no result of the ir check")
    figures = dict(report.get("figures", {}))
    figures.update(ir.get("figures", {}))
    if "ir_drop_pct" not in figures:
        raise CheckError(f"{report_path} gives no ir_drop_pct")

    # The grid is linear and the cell currents are fixed sources, so the
    # static drop grows in proportion to the load.
    drop = value_of(figures["ir_drop_pct"])
    scaled = LOAD_FACTOR * drop
    source = "sign-off ir, worst rail"
    figure("ir_drop_full_load_pct", drop, "%", f"{source}, full load")
    if "ir_drop_mv" in figures:
        figure("ir_drop_full_load_mv", value_of(figures["ir_drop_mv"]), "mV", f"{source}, full load")
        figure("ir_drop_125_mv", LOAD_FACTOR * value_of(figures["ir_drop_mv"]), "mV",
               f"{source}, {LOAD_FACTOR} times full load")
    figure("ir_drop_125_pct", scaled, "%", f"{source}, {LOAD_FACTOR} times full load")
    figure("ir_drop_125_limit_pct", DROP_LIMIT_PCT, "%", "specification, each rail")
    note(f"drop at {LOAD_FACTOR} times full load scaled from the sign-off run's static drop, "
         f"worst rail, on the workload power and macro_mw of its configuration")
    for item in ir.get("items", []):
        print(f"sign-off ir {item.get('name')}: {item.get('status')}, {item.get('text')}")
    passed = scaled <= DROP_LIMIT_PCT
    print(f"static drop at {LOAD_FACTOR} times full load {scaled:.2f}%, at most {DROP_LIMIT_PCT}%: "
          f"{'pass' if passed else 'FAIL'}")
    rail_figures(report_path, report, ir)
    return passed


if __name__ == "__main__":
    main(check)
