#!/usr/bin/env python3
# ==============================================================================
# ir.py
# Static IR drop at 1.25 times full load
# ==============================================================================

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, figure, main, note, require

LOAD_FACTOR = 1.25
DROP_LIMIT_PCT = 3.0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with its ir check")
    parser.add_argument("--layout", default="", help="the DEF that the sign-off run must postdate")
    return parser.parse_args()


def value_of(entry):
    # The report gives a figure as a number or as a table with its value
    if isinstance(entry, dict):
        if "value" not in entry:
            raise CheckError(f"figure without a value: {entry}")
        return float(entry["value"])
    return float(entry)


def check():
    options = arguments()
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
    figure("ir_drop_full_load_pct", drop)
    if "ir_drop_mv" in figures:
        figure("ir_drop_full_load_mv", value_of(figures["ir_drop_mv"]))
        figure("ir_drop_125_mv", LOAD_FACTOR * value_of(figures["ir_drop_mv"]))
    figure("ir_drop_125_pct", scaled)
    note(f"drop at {LOAD_FACTOR} times full load scaled from the sign-off run's static drop, "
         f"worst rail, on the workload power and macro_mw of its configuration")
    for item in ir.get("items", []):
        print(f"sign-off ir {item.get('name')}: {item.get('status')}, {item.get('text')}")
    passed = scaled <= DROP_LIMIT_PCT
    print(f"static drop at {LOAD_FACTOR} times full load {scaled:.2f}%, at most {DROP_LIMIT_PCT}%: "
          f"{'pass' if passed else 'FAIL'}")
    return passed


if __name__ == "__main__":
    main(check)
