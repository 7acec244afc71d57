#!/usr/bin/env python3
# ==============================================================================
# timing_model.py
# Timing model figures beside the routed block's own
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

GROUPS = ["cpl_", "db_", "ev_", "cs_", "axi_", "apb_"]
TOP = "aswan_cqc"
MODEL_TOP = "aswan_cqc_model"
TOLERANCE = 2.0
HERE = Path(__file__).resolve().parent

PREAMBLE = [
    "Timing model against the routed block, written by checks/timing_model.py",
    "",
    "The block is the routed netlist with a SPEF, and the model is its Liberty cell as the only",
    "instance of a top with the same ports. Each is timed in its own session of the same timer,",
    "with one corner loaded and the same copy of the func constraints without set_driving_cell.",
    "Inputs therefore switch in 0 ps, outputs carry 5 fF, and both clocks are ideal at their",
    "ports, with the constraints' uncertainty. The constraints' cell derates reach the model's",
    "delay arcs as they would in any top that reads them, and its checks are not derated.",
    "",
    "Figures are in ps against the clock edge at the clock port. Each is the worst over both",
    "edges and over every check that the port reaches.",
    "",
    "  input setup       period minus the latest arrival that meets every setup check",
    "  input hold        earliest arrival that meets every hold check",
    "  clock-to-out max  latest output arrival from a register",
    "  clock-to-out min  earliest output arrival from a register",
    "",
    "Block and Model are the worst port of the group on each side, and Diff is model minus block.",
    "Kindest port is the port whose model figure reads setup or hold most kindly, with its own",
    "difference. A lower setup or hold requirement, a lower latest or a higher earliest",
    f"clock-to-out is kinder. Kinder counts the ports that read more than {TOLERANCE:.0f} ps kinder, and",
    "each of them fails the record. Where the block is also timed on the SPEF that the views",
    "were written on, Cause splits the kindest difference into the SPEF's part (block on the",
    "views' SPEF minus block) and the model's own part (model minus block on the views' SPEF).",
    "",
]

# Figure, port direction, column in the session's table, and the sign that
# makes a model kinder than the block: a lower setup or hold requirement, a
# lower latest clock-to-output, a higher earliest one.
FIGURES = [
    ("input setup", "input", 0, -1),
    ("input hold", "input", 1, -1),
    ("clock-to-out max", "output", 0, -1),
    ("clock-to-out min", "output", 1, +1),
]


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def corner_path(template, corner):
    return Path(template.format(corner=corner, CORNER=corner.upper()))


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def driverless_sdc(sdc, folder):
    """Copies the constraints' folder without set_driving_cell lines."""
    folder.mkdir(parents=True, exist_ok=True)
    for source in sdc.parent.glob("*.sdc"):
        lines = source.read_text().splitlines(keepends=True)
        kept = [line for line in lines if not re.match(r"\s*set_driving_cell", line)]
        (folder / source.name).write_text("".join(kept))
    return folder / sdc.name


def liberty_ports(liberty):
    """Top-level pins and buses of the model cell, with direction and range."""
    text = liberty.read_text()
    start = text.find(f'cell ("{TOP}")')
    if start < 0:
        start = text.find(f"cell ({TOP})")
    if start < 0:
        fail(f"{liberty}: no cell {TOP}")
    ranges = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        bits = re.search(r"bit_from\s*:\s*(\d+)\s*;.*?bit_to\s*:\s*(\d+)\s*;", match.group(2), re.S)
        if bits:
            ranges[match.group(1)] = (int(bits.group(1)), int(bits.group(2)))

    token = re.compile(r'\b(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{|\{|\}'
                       r'|\bdirection\s*:\s*(\w+)|\bbus_type\s*:\s*"?(\w+)"?')
    depth = 0
    ports = []
    for match in token.finditer(text, start):
        if match.group(1):
            depth += 1
            if depth == 2:
                ports.append({"kind": match.group(1), "name": match.group(2)})
        elif match.group(0) == "{":
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
            if depth == 0:
                break
        elif depth == 2 and ports:
            if match.group(3):
                ports[-1].setdefault("direction", match.group(3))
            if match.group(4):
                ports[-1]["type"] = match.group(4)
    for port in ports:
        if port.get("direction") not in ("input", "output", "inout"):
            fail(f"{liberty}: no direction for {port['name']}")
        if port["kind"] == "bus" and port.get("type") not in ranges:
            fail(f"{liberty}: no range for bus {port['name']}")
    return ports, ranges


def write_model_top(liberty, path):
    ports, ranges = liberty_ports(liberty)
    names = [port["name"] for port in ports]
    lines = [f"// Generated by checks/timing_model.py from {liberty.name}",
             f"module {MODEL_TOP} ({', '.join(names)});"]
    for port in ports:
        width = ""
        if port["kind"] == "bus":
            width = "[{}:{}] ".format(*ranges[port["type"]])
        lines.append(f"  {port['direction']} {width}{port['name']};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {TOP} block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def run_session(args, side, corner, out, log, **inputs):
    environment = dict(os.environ)
    environment.update({
        "FLOW_DIR": str(args.flow_dir), "SIDE": side, "CORNER": corner,
        "PORT_GROUPS": " ".join(GROUPS), "OUT": str(out), "THREADS": str(args.threads),
    })
    environment.update({key: str(value) for key, value in inputs.items()})
    command = shlex.split(environment.get("OPENROAD", "openroad"))
    command += ["-no_init", "-no_splash", "-exit", str(HERE / "timing_model.tcl")]
    out.unlink(missing_ok=True)
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{side} session at {corner} timed out after {args.timeout} s, log {log}")
    seconds = time.monotonic() - started
    errors = [line for line in log.read_text().splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if status != 0 or errors or not out.exists():
        print("\n".join(errors[-10:]))
        fail(f"{side} session at {corner} failed (exit {status}), log {log}")
    return seconds


def read_table(path):
    """Ports, unclocked ports and worst checks from one session's table."""
    ports = {}
    unclocked = []
    worst = {}
    unannotated = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] in ("input", "output"):
                values = [None if value == "-" else float(value) for value in fields[3:5]]
                ports[fields[1]] = {"direction": fields[0], "clock": fields[2], "values": values,
                                    "starts": fields[5:7]}
            elif fields[0] == "unclocked":
                unclocked.append(fields[1])
            elif fields[0] == "worst":
                worst[(fields[1], fields[2])] = fields[3:]
            elif fields[0] == "unannotated":
                unannotated = int(fields[1])
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed line: {line}")
    if not ports or unannotated is None:
        fail(f"{path}: no port figures or no annotation count")
    return ports, unclocked, worst, unannotated


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def group_of(name):
    return next((group for group in GROUPS if name.startswith(group)), None)


def worst_port(ports, direction, column, group, kinder):
    """The port with the most demanding figure: the highest requirement or
    latest output, or for clock-to-out min the earliest output."""
    found = [(port["values"][column], name) for name, port in ports.items()
             if port["direction"] == direction and group_of(name) == group
             and port["values"][column] is not None]
    if not found:
        return None, None
    return max(found) if kinder < 0 else min(found)


def compare(block, model, view_block, corner, failures):
    """One row a group and figure; every port that reads kinder by more than
    the tolerance, or has a block check but no model arc, is a failure."""
    rows = []
    for group in GROUPS:
        for figure, direction, column, kinder in FIGURES:
            names = sorted(name for name, port in block.items()
                           if port["direction"] == direction and group_of(name) == group)
            if not names:
                continue
            kindest = None
            kind_ports = 0
            compared = 0
            for name in names:
                block_value = block[name]["values"][column]
                model_value = model[name]["values"][column] if name in model else None
                if name not in model:
                    failures.append((float("inf"), f"{corner} {name}: port missing from the model"))
                    continue
                if block_value is None:
                    continue
                if model_value is None:
                    failures.append((float("inf"), f"{corner} {name} {figure}: block {block_value:.2f}, "
                                                   f"model has no arc"))
                    continue
                compared += 1
                difference = model_value - block_value
                kindness = kinder * difference
                if kindest is None or kindness > kindest[0]:
                    kindest = (kindness, name, difference)
                if kindness > TOLERANCE:
                    kind_ports += 1
                    failures.append((kindness, f"{corner} {name} {figure}: model {model_value:.2f}, "
                                               f"block {block_value:.2f}, model kinder by {kindness:.2f} ps"))
            spef_part = None
            if kindest and view_block is not None:
                view_value = view_block[kindest[1]]["values"][column]
                if view_value is not None:
                    spef_part = view_value - block[kindest[1]]["values"][column]
            block_worst, block_name = worst_port(block, direction, column, group, kinder)
            model_worst, model_name = worst_port(model, direction, column, group, kinder)
            rows.append({
                "group": group, "figure": figure, "block": block_worst, "block_port": block_name,
                "model": model_worst, "model_port": model_name, "kindest": kindest,
                "kind_ports": kind_ports, "compared": compared, "spef_part": spef_part,
            })
    return rows


def cause(row):
    """Likely cause of the kindest port's difference. With the block also
    timed on the views' SPEF, the difference splits into parasitics and the
    model's own part."""
    if row["kindest"] is None:
        return "no timed port"
    kindness, name, difference = row["kindest"]
    if abs(difference) <= TOLERANCE:
        label = "agrees"
    elif row["spef_part"] is None:
        label = "model"
    elif abs(row["spef_part"]) >= abs(difference - row["spef_part"]):
        label = "parasitics"
    else:
        label = "model"
    if row["spef_part"] is None:
        return label
    return f"{label} (SPEF {row['spef_part']:+.1f}, model {difference - row['spef_part']:+.1f})"


def number(value, width=9, sign=""):
    return f"{value:{sign}{width}.2f}" if value is not None else f"{'-':>{width}}"


def format_table(corner, rows):
    header = (f"{'Group':<6}{'Figure':<18}{'Block':>9}{'Model':>9}{'Diff':>9}  "
              f"{'Kindest port':<18}{'Diff':>8}{'Kinder':>8}  Cause")
    lines = [header, "-" * (len(header) + 30)]
    for row in rows:
        difference = None
        if row["model"] is not None and row["block"] is not None:
            difference = row["model"] - row["block"]
        port, port_difference = "-", None
        if row["kindest"]:
            port, port_difference = row["kindest"][1], row["kindest"][2]
        lines.append(f"{row['group']:<6}{row['figure']:<18}{number(row['block'])}{number(row['model'])}"
                     f"{number(difference, 9, '+')}  {port:<18}{number(port_difference, 8, '+')}"
                     f"{row['kind_ports']:>8}  {cause(row)}")
    return lines


# ------------------------------------------------------------------------------
# Bad case
# ------------------------------------------------------------------------------

def closing_brace(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position
    fail("unbalanced braces in the Liberty file")


def weaken(arguments):
    """Copies a model with the hold_rising tables of one pin lowered."""
    text = arguments.liberty.read_text()
    pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)\s*\{', text)
    if not pin:
        fail(f"{arguments.liberty}: no pin {arguments.pin}")
    pin_end = closing_brace(text, pin.end() - 1)
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:pin_end]):
        if timing.start() < pin.end():
            continue
        group_end = closing_brace(text, timing.end() - 1)
        group = text[timing.start():group_end]
        if re.search(r"timing_type\s*:\s*hold_rising\s*;", group):
            break
    else:
        fail(f"{arguments.liberty}: no hold_rising group on {arguments.pin}")

    def lower(match):
        values = [f"{float(value) - arguments.by:.2f}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    lowered = re.sub(r'"(-?[\d.]+(?:,\s*-?[\d.]+)*)"', lower, group)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text[:timing.start()] + lowered + text[group_end:])
    print(f"{arguments.out}: hold_rising tables of {arguments.pin} lowered by {arguments.by} ps")


# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

def record(args):
    if not args.netlist.exists():
        fail(f"missing netlist {args.netlist}")
    sdc = driverless_sdc(args.sdc, args.build / "sdc")
    failures = []
    report = []
    for corner in args.corners:
        folder = args.build / corner
        folder.mkdir(parents=True, exist_ok=True)
        liberty = corner_path(args.liberty, corner)
        spef = corner_path(args.spef, corner)
        view_spef = corner_path(args.view_spef, corner) if args.view_spef else spef
        for needed in (liberty, spef, view_spef, args.lef):
            if not needed.exists():
                fail(f"missing {needed}")
        seconds = {}

        reused = args.block_from / corner if args.block_from else folder
        block_table = reused / "block.tsv"
        if not (args.block_from and block_table.exists()):
            block_table = folder / "block.tsv"
            seconds["block"] = run_session(args, "block", corner, block_table, folder / "block.log",
                                           NETLIST=args.netlist, TOP=TOP, SPEF=spef, SDC=sdc)
        view_table = None
        if view_spef.resolve() != spef.resolve():
            view_table = reused / "block_view_spef.tsv"
            if not (args.block_from and view_table.exists()):
                view_table = folder / "block_view_spef.tsv"
                seconds["block on the views' SPEF"] = run_session(
                    args, "block", corner, view_table, folder / "block_view_spef.log",
                    NETLIST=args.netlist, TOP=TOP, SPEF=view_spef, SDC=sdc)

        top = folder / "model_top.v"
        write_model_top(liberty, top)
        model_table = folder / "model.tsv"
        seconds["model"] = run_session(args, "model", corner, model_table, folder / "model.log",
                                       NETLIST=top, TOP=MODEL_TOP, LIBERTY=liberty, LEF=args.lef, SDC=sdc)

        block, block_unclocked, worst_ends, unannotated = read_table(block_table)
        model, model_unclocked, _, _ = read_table(model_table)
        view_block = read_table(view_table)[0] if view_table else None
        for name in block_unclocked + model_unclocked:
            failures.append((float("inf"), f"{corner} {name}: not clocked by exactly one clock"))

        rows = compare(block, model, view_block, corner, failures)
        report += [f"Corner {corner.upper()}", "",
                   f"  Model  {liberty}",
                   f"  Block  {args.netlist}",
                   f"         {spef}, {unannotated} drivers unannotated"]
        if view_table:
            report.append(f"         and on the views' SPEF {view_spef}")
        else:
            report.append("  Parasitics not split off: the views and the block read one SPEF")
        report += [""] + format_table(corner, rows) + [""]
        for group in GROUPS:
            for check in ("setup", "hold"):
                end = worst_ends.get((group, check), [])
                if len(end) >= 3:
                    report.append(f"  Worst block {check} check of {group}: {end[0]} to {end[1]} ({end[2]})")
        report.append("  Session times: " + ", ".join(f"{side} {value:.0f} s" for side, value in seconds.items()))
        report.append("")
        if unannotated > args.unannotated_limit:
            failures.append((float("inf"), f"{corner}: {unannotated} drivers without parasitics in {spef}"))

    report.append(f"Failures: {len(failures)}" + ("" if failures else " (none)"))
    failures.sort(key=lambda failure: -failure[0])
    report += [f"  {text}" for _, text in failures[:args.list_limit]]
    if len(failures) > args.list_limit:
        report.append(f"  and {len(failures) - args.list_limit} more, less kind")
    report.append(f"RESULT {'FAIL' if failures else 'PASS'} timing model against block, "
                  f"corners {' '.join(args.corners)}")
    args.record.parent.mkdir(parents=True, exist_ok=True)
    args.record.write_text("\n".join(PREAMBLE + report) + "\n")
    failure_list = args.record.with_name(args.record.stem + "_failures.txt")
    failure_list.write_text("".join(f"{text}\n" for _, text in failures))
    print("\n".join(PREAMBLE + report))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    record_command = commands.add_parser("record")
    record_command.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    record_command.add_argument("--liberty", required=True, help="model per corner, {corner} in the name")
    record_command.add_argument("--lef", type=Path, required=True)
    record_command.add_argument("--netlist", type=Path, required=True)
    record_command.add_argument("--spef", required=True, help="block SPEF per corner, {corner} or {CORNER}")
    record_command.add_argument("--view-spef", default="", help="SPEF the views were written on, if another")
    record_command.add_argument("--sdc", type=Path, required=True)
    record_command.add_argument("--flow-dir", type=Path, default=HERE.parent / "flow")
    record_command.add_argument("--build", type=Path, required=True)
    record_command.add_argument("--record", type=Path, required=True)
    record_command.add_argument("--threads", type=int, default=2)
    record_command.add_argument("--timeout", type=int, default=3600)
    record_command.add_argument("--list-limit", type=int, default=30)
    record_command.add_argument("--unannotated-limit", type=int, default=1000,
                                help="drivers without parasitics; r22 leaves 118, a SPEF that misses the netlist most")
    record_command.add_argument("--block-from", type=Path, help="build folder whose block tables are reused")

    weaken_command = commands.add_parser("weaken")
    weaken_command.add_argument("--liberty", type=Path, required=True)
    weaken_command.add_argument("--out", type=Path, required=True)
    weaken_command.add_argument("--pin", required=True)
    weaken_command.add_argument("--by", type=float, default=5.0)

    arguments = parser.parse_args()
    if arguments.command == "weaken":
        weaken(arguments)
        return 0
    return record(arguments)


if __name__ == "__main__":
    sys.exit(main())
