#!/usr/bin/env python3
# ==============================================================================
# report_excerpt.py
# Items of chosen checks from a sign-off report
# ==============================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("record", help="record name for the header, such as r18")
parser.add_argument("checks", nargs="+", help="checks whose items are listed")
arguments = parser.parse_args()

with open(arguments.report) as handle:
    report = json.load(handle)

print(f"# Items of the checks {', '.join(arguments.checks)} from report.json")
print(f"# of the sign-off run of record {arguments.record}, written by scripts/report_excerpt.py")

# A check that is missing from the report fails the excerpt
missing = [name for name in arguments.checks if name not in report["checks"]]
if missing:
    sys.exit(f"report_excerpt: no check {', '.join(missing)} in {arguments.report}")

# The run's folder reads as <out>, as in the command's own log
out = os.path.dirname(os.path.realpath(arguments.report))
rows = []
for name in arguments.checks:
    for item in report["checks"][name]["items"]:
        text = item["text"].replace(out, "<out>")
        rows.append((name, item["name"], item["status"], text))

width = max(len(row[1]) for row in rows)
for check, item, status, text in rows:
    print(f"{check:<12} {item:<{width}} {status:<5} {text}")
