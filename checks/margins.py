#!/usr/bin/env python3
# ==============================================================================
# margins.py
# Sign-off margins by class for the run record
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, command, main, note, require, run

MODES = ("func", "scan_shift")
CORNERS = ("SS", "TT", "FF")
HOLD_CORNERS = ("FF", "SS")
PORT_GROUPS = ("cpl", "db", "ev", "cs", "axi", "apb", "scan")
PORT_PREFIXES = {
    "cpl": ("cpl_",), "db": ("db_",), "ev": ("ev_",), "cs": ("cs_",),
    "axi": ("axi_",), "apb": ("apb_",), "scan": ("scan_", "test_mode"),
}
REQUIRED_CHECKS = ("slack", "clocks", "electrical", "ir", "drc", "lvs")
SESSION_TIMEOUT_S = 1800
IR_LOAD_FACTOR = 1.25
IR_LIMIT_125_PCT = 3.0

STA_KINDS = {"call", "clock", "end", "loaded", "nearest", "reference", "worst", "cell", "cell_arc",
             "port", "macro_pin", "register", "sink", "slack", "width", "sdc"}
AUDIT_KINDS = {"after-hold", "after-inside", "after-pair", "after-port", "before-hold",
               "before-inside", "before-pair", "before-port", "between", "covers", "data_pin",
               "end", "port_register", "sdc", "start", "timed", "unconstrained"}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the sign-off run read")
    parser.add_argument("--parasitics", default="", help="folder of CORNER.spef (default: the run's parasitics)")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--limits", default="signoff/aswan_cqc.limits.toml")
    parser.add_argument("--build", required=True, help="folder of the own timing sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--fresh", action="store_true", help="rerun sessions whose inputs are unchanged")
    parser.add_argument("--run", default="", help="name of the sign-off run in the run records")
    return parser.parse_args()


def ps(value_ns):
    return 1000.0 * value_ns


def signed(value, digits=1):
    if value is None or (isinstance(value, float) and math.isnan(value)):
        return "n/a"
    return f"{value:+.{digits}f}"


def unit_of(name):
    head = name.split("/")[0].split(".")[0]
    if head.startswith("u_"):
        return head
    if "/" not in name and "." not in name and not head.startswith("_"):
        return "port"
    return "top"


# ------------------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self, folder):
        self.folder = folder
        self.path = require(os.path.join(folder, "report.json"), "sign-off report")
        with open(self.path) as source:
            try:
                self.data = json.load(source)
            except json.JSONDecodeError as error:
                raise CheckError(f"{self.path}: unparsed: {error}")
        for key in ("figures", "checks", "verdict", "version"):
            if key not in self.data:
                raise CheckError(f"{self.path} has no section {key}")
        for check in REQUIRED_CHECKS:
            entry = self.data["checks"].get(check)
            if not entry or entry.get("status") not in ("pass", "fail") or "items" not in entry:
                raise CheckError(f"{self.path} has no result of the {check} check")

    def figure(self, name):
        figures = self.data["figures"]
        if name not in figures:
            raise CheckError(f"{self.path} gives no figure {name}")
        value = figures[name]
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise CheckError(f"{self.path}: figure {name} is not a number: {value!r}")
        return float(value), f"report figures.{name}"

    def item(self, check, name):
        for entry in self.data["checks"][check]["items"]:
            if entry.get("name") == name:
                if "text" not in entry or "status" not in entry:
                    raise CheckError(f"{self.path}: item {check}/{name} has no text or status")
                return entry, f"report checks.{check}.{name}"
        raise CheckError(f"{self.path} has no item {name} in check {check}")

    def notes(self, check):
        return list(self.data["checks"][check].get("notes", []))


def item_number(entry, source, pattern):
    match = re.search(pattern, entry["text"])
    if not match:
        raise CheckError(f"{source}: unparsed text: {entry['text']}")
    return match


# ------------------------------------------------------------------------------
# Sign-off timing tables
# ------------------------------------------------------------------------------

class TimingTables:
    def __init__(self, folder, mode, corner):
        self.where = os.path.join(folder, "timing", mode, corner)
        self.slacks = []
        self.sinks = {}
        self.registers = {}
        self.port_registers = set()
        sta = require(os.path.join(self.where, "sta.tsv"), "sign-off timing table")
        with open(sta) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind not in STA_KINDS:
                    raise CheckError(f"{sta}:{number}: unparsed line: {line.strip()[:120]}")
                try:
                    if kind == "slack":
                        if len(fields) != 7:
                            raise ValueError
                        self.slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
                    elif kind == "sink":
                        if len(fields) != 4:
                            raise ValueError
                        self.sinks[fields[2]] = (fields[1], float(fields[3]))
                    elif kind == "register":
                        if len(fields) != 8:
                            raise ValueError
                        self.registers[fields[1]] = (fields[2] == "1", float(fields[6]), float(fields[7]))
                except ValueError:
                    raise CheckError(f"{sta}:{number}: unparsed line: {line.strip()[:120]}")
        if not self.slacks or not self.sinks or not self.registers:
            raise CheckError(f"{sta} holds no slack, sink or register rows")
        self.by_endpoint = {}
        for kind, _, slack, end, _ in self.slacks:
            key = (kind, end)
            self.by_endpoint[key] = min(slack, self.by_endpoint.get(key, slack))

    def endpoint_slack(self, min_max, endpoint):
        return self.by_endpoint.get((min_max, endpoint))


def read_port_registers(folder, mode):
    """The audit of the slow corner lists the port registers of a mode."""
    audit = require(os.path.join(folder, "timing", mode, "SS", "audit.tsv"), "sign-off audit table")
    registers = set()
    with open(audit) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in AUDIT_KINDS:
                raise CheckError(f"{audit}:{number}: unparsed line: {line.strip()[:120]}")
            if fields[0] == "port_register":
                if len(fields) != 2:
                    raise CheckError(f"{audit}:{number}: unparsed line: {line.strip()[:120]}")
                registers.add(fields[1])
    if not registers:
        raise CheckError(f"{audit} lists no port registers")
    return registers


# ------------------------------------------------------------------------------
# Own timing sessions
# ------------------------------------------------------------------------------

def file_stamp(path):
    status = os.stat(require(path))
    return [os.path.abspath(path), status.st_size, int(status.st_mtime)]


def content_hash(paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(require(path), "rb") as source:
            digest.update(source.read())
    return digest.hexdigest()


def shadow_platform(options):
    """A copy of the kit's platform folder, linked file by file, whose
    sequential Liberty drops the 'when' of the clock gates' timing arcs. The
    timer reads such an arc as disabled once test_mode holds SE at 1, and the
    registers behind every gate then go untimed in scan_shift."""
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(kit):
        raise CheckError(f"no kit platform folder {kit}")
    home = os.path.join(os.path.abspath(options.build), "flow_home")
    platform = os.path.join(home, "platforms", "asap7")
    for folder, _, files in os.walk(kit):
        target = os.path.join(platform, os.path.relpath(folder, kit))
        os.makedirs(target, exist_ok=True)
        for name in files:
            source, copy = os.path.join(folder, name), os.path.join(target, name)
            if re.match(r"^asap7sc7p5t_SEQ_\w+\.lib$", name):
                if not os.path.isfile(copy) or os.path.getmtime(copy) < os.path.getmtime(source):
                    write_ungated_liberty(source, copy)
            elif not os.path.lexists(copy):
                os.symlink(source, copy)
    return home


def write_ungated_liberty(source, copy):
    groups = []
    dropped = 0
    with open(source) as original, open(copy + ".part", "w") as target:
        for line in original:
            text = line.strip()
            if text.startswith("}"):
                if groups:
                    groups.pop()
            elif text.endswith("{"):
                match = re.match(r"^(\w+)\s*\(\s*([^)]*?)\s*\)", text)
                groups.append(match.groups() if match else (text, ""))
            if len(groups) >= 2 and groups[-1][0] == "timing" and groups[-2] == ("pin", "GCLK") \
                    and text == 'when : "(ENA) + (!ENA * SE)";':
                dropped += 1
                continue
            target.write(line)
    if dropped == 0:
        raise CheckError(f"{source}: no clock gate arc with a 'when' found")
    os.replace(copy + ".part", copy)


def run_session(options, mode, corner, spef):
    folder = os.path.join(options.build, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    table = os.path.join(folder, "session.tsv")
    paths = os.path.join(folder, "paths.rpt")
    log = os.path.join(folder, "session.log")
    sdc = os.path.join(options.sdc_dir, f"{mode}.sdc")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "margins.tcl")
    sdc_files = sorted(os.path.join(options.sdc_dir, name) for name in os.listdir(options.sdc_dir)
                       if name.endswith(".sdc"))
    stamp = json.dumps({"def": file_stamp(options.layout), "spef": file_stamp(spef), "liberty": "gate arcs without when",
                        "inputs": content_hash([script] + sdc_files)})
    stamp_path = os.path.join(folder, "inputs.json")
    if not options.fresh and os.path.isfile(stamp_path) and os.path.isfile(table):
        with open(stamp_path) as source:
            if source.read() == stamp:
                note(f"own STA {mode}/{corner}: inputs unchanged, session of {time.ctime(os.path.getmtime(table))} reused")
                return table, paths, log
    if os.path.isfile(stamp_path):
        os.remove(stamp_path)
    env = dict(os.environ, FLOW_HOME=shadow_platform(options), MARGINS_DEF=os.path.abspath(options.layout), MARGINS_SPEF=os.path.abspath(spef),
               MARGINS_SDC=os.path.abspath(sdc), MARGINS_MODE=mode, MARGINS_CORNER=corner,
               MARGINS_OUT=os.path.abspath(table), MARGINS_PATHS=os.path.abspath(paths))
    if "FLOW_DIR" not in env or "FLOW_HOME" not in env:
        raise CheckError("FLOW_DIR and FLOW_HOME must be set")
    seconds = run(command("OPENROAD") + ["-no_init", "-no_splash", "-threads", options.threads, "-exit", script],
                  log, SESSION_TIMEOUT_S, env=env)
    note(f"own STA {mode}/{corner}: {seconds:.0f} s, log {log}")
    with open(os.path.join(folder, "seconds.txt"), "w") as target:
        target.write(f"{seconds:.0f}\n")
    with open(stamp_path, "w") as target:
        target.write(stamp)
    return table, paths, log


class Session:
    def __init__(self, mode, corner, table, paths):
        self.mode, self.corner = mode, corner
        self.name = f"own STA {mode}/{corner}"
        self.registers = []
        self.macro_clocks = []
        self.fanouts = []
        self.port_counts = {}
        ended = False
        with open(require(table, "own STA table")) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[0] == "session" and len(fields) == 3:
                        if (fields[1], fields[2]) != (mode, corner):
                            raise CheckError(f"{table}: session of {fields[1]}/{fields[2]}, not {mode}/{corner}")
                    elif fields[0] == "register" and len(fields) == 6:
                        self.registers.append((fields[1], fields[2], float(fields[3]), float(fields[4]),
                                               float(fields[5])))
                    elif fields[0] == "macro_clock" and len(fields) == 12:
                        self.macro_clocks.append({
                            "macro": fields[1], "master": fields[2], "pin": fields[3],
                            "late": float(fields[4]), "early": float(fields[5]),
                            "drivers": int(fields[6]), "drivers_mean": float(fields[7]),
                            "readers": int(fields[8]), "readers_mean": float(fields[9]),
                            "both": int(fields[10]), "both_mean": float(fields[11])})
                    elif fields[0] == "fanout" and len(fields) == 4:
                        self.fanouts.append((fields[1], int(fields[2]), fields[3]))
                    elif fields[0] == "port_count" and len(fields) == 4:
                        self.port_counts[fields[1]] = (int(fields[2]), int(fields[3]))
                    elif fields[0] == "end" and len(fields) == 1:
                        ended = True
                    else:
                        raise ValueError
                except ValueError:
                    raise CheckError(f"{table}:{number}: unparsed line: {line.strip()[:120]}")
        if not ended:
            raise CheckError(f"{table} has no end line: the session stopped early")
        if not self.registers:
            raise CheckError(f"{table} lists no register clock pins")
        self.reports = parse_reports(require(paths, "own STA path report"))
        timing = os.path.join(os.path.dirname(table), "seconds.txt")
        with open(require(timing, "own STA run time")) as source:
            self.seconds = float(source.read().strip())
        self.finished = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(table)))
        self.log = os.path.join(os.path.dirname(table), "session.log")


# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN_TEXT = re.compile(r"^(\S+) \(([^()]+)\)$")
EVENTS = [re.compile(text) for text in (
    r"^clock \S+ \((rise|fall) edge\)$", r"^clock source latency$", r"^clock uncertainty$",
    r"^clock reconvergence pessimism$", r"^library (setup|hold|recovery|removal) time$",
    r"^clock gating (setup|hold) time$", r"^(input|output) external delay$", r"^(max|min)_delay$",
    r"^clock network delay \((ideal|propagated)\)$", r"^time borrowed from endpoint$")]
HEADER = re.compile(r"^(Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|-+)$")


class Path:
    def __init__(self):
        self.start = self.end = self.group = self.kind = None
        self.slack = None
        self.launch = []
        self.data = []
        self.capture = []
        self.phase = "arrival"


def split_row(line):
    tokens = line.split()
    count = 0
    while count < len(tokens) and NUMBER.match(tokens[count]):
        count += 1
    numbers = [float(token) for token in tokens[:count]]
    rest = tokens[count:]
    edge = None
    if rest and rest[0] in ("^", "v"):
        edge, rest = rest[0], rest[1:]
    return numbers, edge, " ".join(rest)


def parse_path_row(path, line, where):
    numbers, edge, text = split_row(line)
    if not numbers:
        match = re.match(r"^(\S+) \(net\)$", text)
        if not match:
            raise CheckError(f"{where}: unparsed line: {line.strip()}")
        path.last_net = match.group(1)
        return
    if len(numbers) == 1:
        if text in ("data arrival time", "data required time"):
            if path.phase == "arrival" and text == "data arrival time":
                path.phase = "required"
            elif path.phase == "required" and text == "data required time":
                path.phase = "summary"
            return
        match = re.match(r"^slack \((MET|VIOLATED)\)$", text)
        if match:
            path.slack = numbers[0]
            path.phase = "done"
            return
        raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if len(numbers) == 2:
        if not any(event.match(text) for event in EVENTS):
            raise CheckError(f"{where}: unparsed line: {line.strip()}")
        row = {"kind": "event", "text": text, "delay": numbers[0], "time": numbers[1]}
    elif len(numbers) in (3, 5):
        match = PIN_TEXT.match(text)
        if not match or edge is None:
            raise CheckError(f"{where}: unparsed line: {line.strip()}")
        row = {"kind": "pin", "pin": match.group(1), "cell": match.group(2), "delay": numbers[-2],
               "time": numbers[-1], "driver": len(numbers) == 5, "net": None,
               "fanout": int(numbers[0]) if len(numbers) == 5 else None}
        if len(numbers) == 3:
            row["net"] = getattr(path, "last_net", None)
    else:
        raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if path.phase == "arrival":
        path.launch.append(row)
    elif path.phase == "required":
        path.capture.append(row)
    else:
        raise CheckError(f"{where}: timing row after the required time: {line.strip()}")


def parse_reports(file_name):
    reports = {}
    label = None
    path = None
    with open(file_name) as source:
        lines = source.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{file_name}:{number}"
        stripped = line.strip()
        if line.startswith("@@ "):
            if path is not None:
                raise CheckError(f"{where}: path without slack before a new report")
            label = line[3:].strip()
            reports[label] = {"paths": [], "rows": [], "empty": False}
            continue
        if label is None:
            if stripped:
                raise CheckError(f"{where}: unparsed line: {stripped}")
            continue
        report = reports[label]
        if label == "capacitance":
            if not stripped or stripped == "max capacitance" or HEADER.match(stripped) \
                    or re.match(r"^Pin\s+Limit\s+Cap\s+Slack$", stripped):
                continue
            match = re.match(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$", stripped)
            if not match:
                raise CheckError(f"{where}: unparsed line: {stripped}")
            report["rows"].append((match.group(1), float(match.group(2)), float(match.group(3)),
                                   float(match.group(4))))
            continue
        if stripped == "No paths found.":
            report["empty"] = True
            continue
        if path is None:
            if not stripped:
                continue
            match = re.match(r"^Startpoint: (\S+)", stripped)
            if not match:
                raise CheckError(f"{where}: unparsed line: {stripped}")
            path = Path()
            path.start = match.group(1)
            path.header = True
            continue
        if path.header:
            if re.match(r"^\(.*\)$", stripped) or not stripped:
                continue
            match = re.match(r"^(Endpoint|Path Group|Path Type): (.+?)(?: \(.*\))?$", stripped)
            if match:
                key = {"Endpoint": "end", "Path Group": "group", "Path Type": "kind"}[match.group(1)]
                setattr(path, key, match.group(2).split()[0] if key == "end" else match.group(2))
                continue
            if HEADER.match(stripped):
                path.header = False
                continue
            raise CheckError(f"{where}: unparsed line: {stripped}")
        if not stripped or HEADER.match(stripped):
            continue
        parse_path_row(path, line, where)
        if path.phase == "done":
            if None in (path.end, path.group, path.kind):
                raise CheckError(f"{where}: path without endpoint, group or type")
            finish_path(path, where)
            report["paths"].append(path)
            path = None
    if path is not None:
        raise CheckError(f"{file_name}: last path has no slack")
    return reports


def finish_path(path, where):
    rows = path.launch
    split = None
    for index, row in enumerate(rows):
        if row["kind"] == "event" and row["text"] == "input external delay":
            split = index
            break
    if split is None:
        for index, row in enumerate(rows):
            if row["kind"] == "pin" and row["pin"].rsplit("/", 1)[0] == path.start:
                split = index + 1
                break
    if split is None:
        split = next((index for index, row in enumerate(rows) if row["kind"] == "pin"), len(rows))
    path.launch, path.data = rows[:split], rows[split:]
    pins = [row for row in path.data if row["kind"] == "pin"]
    if not pins:
        raise CheckError(f"{where}: path {path.start} to {path.end} has no data pins")
    path.end_pin = pins[-1]["pin"]
    path.end_cell = pins[-1]["cell"]
    path.start_pin = pins[0]["pin"]
    path.start_cell = pins[0]["cell"]
    launch_pins = [row for row in path.launch if row["kind"] == "pin"]
    path.launch_latency = launch_pins[-1]["time"] if launch_pins else 0.0
    external = [row for row in path.data if row["kind"] == "event" and row["text"] == "input external delay"]
    path.input_budget = external[0]["delay"] if external else None
    data_start = external[0]["time"] if external else path.launch_latency
    path.data_delay = pins[-1]["time"] - data_start
    edge = [row for row in path.capture if row["kind"] == "event" and re.match(r"^clock \S+ \(", row["text"])]
    capture_pins = [row for row in path.capture if row["kind"] == "pin"]
    edge_time = edge[0]["time"] if edge else 0.0
    path.capture_latency = capture_pins[-1]["time"] - edge_time if capture_pins else None
    outside = [row for row in path.capture if row["kind"] == "event" and row["text"] == "output external delay"]
    path.output_budget = abs(outside[0]["delay"]) if outside else None
    path.events = {row["text"]: row["delay"] for row in path.capture if row["kind"] == "event"}
    drivers = [row for row in path.data if row["kind"] == "pin" and row["driver"] and row["cell"] not in ("in",)]
    wires = [row for row in path.data if row["kind"] == "pin" and not row["driver"]]
    path.stages = len(drivers)
    path.launch_cell = None
    if drivers and drivers[0]["pin"] == path.start_pin and path.input_budget is None:
        path.launch_cell, drivers = drivers[0], drivers[1:]
    path.worst_cell = max(drivers, key=lambda row: row["delay"]) if drivers else None
    path.worst_wire = max(wires, key=lambda row: row["delay"]) if wires else None
    holds = [row for row in drivers if row["pin"].startswith("hold")]
    path.hold_buffers = (len(holds), sum(row["delay"] for row in holds))
    path.launch_pins = launch_pins
    path.capture_pins = capture_pins


def ocv_part(path, derates):
    """Slack lost to the derates on the launch and capture clock paths beyond
    their common pin, from the derated delays of the report."""
    if not path.launch_pins or not path.capture_pins:
        return None
    common = 0
    for launch, capture in zip(path.launch_pins, path.capture_pins):
        if launch["pin"] != capture["pin"]:
            break
        common += 1
    late_launch = path.kind == "max"
    lost = 0.0
    uncommon = {"launch": 0.0, "capture": 0.0}
    for side, rows, late in (("launch", path.launch_pins[common:], late_launch),
                             ("capture", path.capture_pins[common:], not late_launch)):
        for row in rows:
            factor = derates[("late" if late else "early", "cell" if row["driver"] else "net")]
            nominal = row["delay"] / factor
            uncommon[side] += nominal
            lost += abs(row["delay"] - nominal)
    common_pin = path.launch_pins[common - 1]["pin"] if common else "none (no shared clock pin)"

    # The timer gives no credit for the common part where the launch clock
    # path leads to an input's reference pin, so its derate costs slack too.
    uncredited = 0.0
    if common:
        launch_edge = edge_time(path.launch)
        capture_edge = edge_time(path.capture)
        spread = abs((path.launch_pins[common - 1]["time"] - launch_edge)
                     - (path.capture_pins[common - 1]["time"] - capture_edge))
        credit = abs(path.events.get("clock reconvergence pessimism", 0.0))
        uncredited = max(0.0, spread - credit)
    return {"lost": lost, "common": common_pin, "uncredited": uncredited, **uncommon}


def edge_time(rows):
    for row in rows:
        if row["kind"] == "event" and re.match(r"^clock \S+ \((rise|fall) edge\)$", row["text"]):
            return row["time"]
    return 0.0


def describe(path):
    parts = [f"{path.stages} {'stage' if path.stages == 1 else 'stages'}, data {path.data_delay:.1f}"]
    if path.launch_cell:
        parts.append(f"clock to output {path.launch_cell['delay']:.1f}")
    if path.worst_cell:
        row = path.worst_cell
        parts.append(f"largest cell {row['pin'].rsplit('/', 1)[0]} ({row['cell']}) {row['delay']:.1f}")
    if path.worst_wire and path.worst_wire["delay"] >= 5.0:
        row = path.worst_wire
        parts.append(f"largest wire {row['net'] or '?'} {row['delay']:.1f}")
    if path.hold_buffers[0]:
        count = path.hold_buffers[0]
        parts.append(f"{count} hold {'buffer' if count == 1 else 'buffers'} {path.hold_buffers[1]:.1f}")
    if path.capture_latency is not None:
        crpr = path.events.get("clock reconvergence pessimism", 0.0)
        parts.append(f"clock launch {path.launch_latency:.1f}, capture {path.capture_latency:.1f}, "
                     f"pessimism removed {abs(crpr):.1f}")
    for text in ("library setup time", "library hold time"):
        if text in path.events and abs(path.events[text]) >= 1.0 and "fake" in path.end_cell:
            parts.append(f"macro {text.split()[1]} {abs(path.events[text]):.1f}")
    if "fake" in path.start_cell:
        parts.append(f"macro pin {path.start_pin}")
    if "fake" in path.end_cell:
        parts.append(f"macro pin {path.end_pin}")
    return "; ".join(parts)


# ------------------------------------------------------------------------------
# Derates and limits
# ------------------------------------------------------------------------------

def read_derates(sdc_dir):
    derates = {}
    file_name = require(os.path.join(sdc_dir, "common.sdc"), "common constraints")
    with open(file_name) as source:
        for line in source:
            match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell|net)_delay\s*$", line)
            if match:
                derates[(match.group(1), match.group(3))] = float(match.group(2))
    for key in (("early", "cell"), ("late", "cell"), ("early", "net"), ("late", "net")):
        if key not in derates:
            raise CheckError(f"{file_name} sets no global {key[0]} {key[1]} derate")
    return derates, file_name


def read_uncertainty(limits_file):
    with open(require(limits_file, "sign-off limits"), "rb") as source:
        limits = tomllib.load(source)
    found = {}
    for entry in limits.get("timing", {}).get("clock", []):
        for mode in entry.get("modes", MODES):
            found[(mode, entry["name"])] = entry["uncertainty_ns"]
    if not found:
        raise CheckError(f"{limits_file} gives no clock uncertainty")
    return found


# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

class Record:
    def __init__(self):
        self.lines = []

    def add(self, text=""):
        self.lines.append(text)

    def title(self, text):
        self.add()
        self.add(text)
        self.add("=" * len(text))
        self.add()

    def table(self, header, rows):
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        rule = "  ".join("-" * width for width in widths)
        self.add(rule)
        self.add("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        self.add(rule)
        for row in rows:
            self.add("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.add(rule)
        self.add()


def compare(record, label, signoff_ps, signoff_source, own_ps, own_source):
    record.table(["Figure", "ps", "Source"], [
        [f"{label}, sign-off", signed(signoff_ps), signoff_source],
        [f"{label}, own", signed(own_ps), own_source],
        ["own less sign-off", signed(own_ps - signoff_ps if own_ps is not None else None), "difference"],
    ])


def path_rows(paths, tables, min_max, source):
    rows = []
    for rank, path in enumerate(paths, 1):
        endpoint = tables.endpoint_slack(min_max, path.end_pin) if tables else None
        rows.append([rank, signed(path.slack), signed(ps(endpoint)) if endpoint is not None else "n/a",
                     f"{unit_of(path.start)} -> {unit_of(path.end)}", path.group, path.start_pin,
                     path.end_pin, source])
    return rows


def path_table(record, paths, tables, min_max, source):
    record.table(["#", "Own ps", "Sign-off at end ps", "Units", "Group", "From", "To", "Source"],
                 path_rows(paths, tables, min_max, source))
    for rank, path in enumerate(paths, 1):
        record.add(f"  {rank}: {describe(path)}")
    record.add()


def worst_paths(session, label, count=3):
    if label not in session.reports:
        raise CheckError(f"{session.name}: no report {label!r}")
    paths = sorted(session.reports[label]["paths"], key=lambda path: path.slack)
    if not paths and not session.reports[label]["empty"]:
        raise CheckError(f"{session.name}: report {label!r} is empty")
    return paths[:count]


def build(options):
    started = time.time()
    report = Report(options.signoff)
    derates, derate_file = read_derates(options.sdc_dir)
    uncertainty = read_uncertainty(options.limits)
    parasitics = options.parasitics or os.path.join(options.signoff, "parasitics")
    require(options.layout, "routed DEF")

    tables = {(mode, corner): TimingTables(options.signoff, mode, corner) for mode in MODES for corner in CORNERS}
    for mode in MODES:
        registers = read_port_registers(options.signoff, mode)
        for corner in CORNERS:
            tables[(mode, corner)].port_registers = registers
    ir_tables = {}
    for net in ("VDD", "VSS"):
        ir_tables[net] = read_voltages(os.path.join(options.signoff, "ir"), net)

    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            spef = require(os.path.join(parasitics, f"{corner}.spef"), "sign-off parasitics")
            table, paths, _ = run_session(options, mode, corner, spef)
            sessions[(mode, corner)] = Session(mode, corner, table, paths)

    record = Record()
    record.add("Aswan-CQC margins at sign-off")
    record.add("Generated by checks/margins.py (make margins) from the files below; do not edit.")
    record.add()
    record.table(["Input", "File"], [
        ["sign-off run", f"{options.run or 'unnamed'}: {report.path} (version {report.data['version']}, "
                         f"verdict {report.data['verdict']})"],
        ["sign-off timing tables", os.path.join(options.signoff, "timing/MODE/CORNER/{sta,audit}.tsv")],
        ["sign-off IR tables", os.path.join(options.signoff, "ir/NET.voltage.csv")],
        ["layout", os.path.abspath(options.layout)],
        ["parasitics", os.path.join(os.path.abspath(parasitics), "CORNER.spef")],
        ["own STA", f"{os.path.abspath(options.build)}/MODE_CORNER (checks/margins.tcl, one corner a session)"],
        ["derates", f"{derate_file}: cells and nets early {derates[('early', 'cell')]}, late {derates[('late', 'cell')]}"],
        ["uncertainty", f"{options.limits}: " + ", ".join(
            f"{clock} {mode} hold {ps(values[0]):.0f} setup {ps(values[1]):.0f}"
            for (mode, clock), values in sorted(uncertainty.items()))],
    ])
    record.add("Sources: 'report NAME' is a figure or item of report.json, 'tables' the sign-off")
    record.add("run's timing or IR tables, 'own STA MODE/CORNER' an own OpenSTA session on the")
    record.add("layout with the sign-off parasitics. Times are in ps unless a heading names")
    record.add("another unit, and slack is positive when met.")

    summary = []
    sections = []

    # Setup and hold
    setup = Record()
    setup.title("2 Setup")
    for mode in MODES:
        for corner in CORNERS:
            value, source = report.figure(f"setup_slack_{mode}_{corner}_ns")
            session = sessions[(mode, corner)]
            paths = worst_paths(session, "setup")
            setup.add(f"2.{MODES.index(mode) * 3 + CORNERS.index(corner) + 1} Setup, {mode}, {corner}")
            setup.add()
            compare(setup, "worst setup slack", ps(value), source, paths[0].slack if paths else None, session.name)
            path_table(setup, paths, tables[(mode, corner)], "max", session.name)
            summary.append([f"setup {mode} {corner}", signed(ps(value)), "0", source,
                            signed(paths[0].slack) if paths else "n/a", path_brief(paths)])
    sections.append(setup)

    hold = Record()
    hold.title("3 Hold")
    number = 0
    for mode in MODES:
        for corner in HOLD_CORNERS:
            number += 1
            value, source = report.figure(f"hold_slack_{mode}_{corner}_ns")
            session = sessions[(mode, corner)]
            paths = worst_paths(session, "hold")
            hold.add(f"3.{number} Hold, {mode}, {corner}")
            hold.add()
            compare(hold, "worst hold slack", ps(value), source, paths[0].slack if paths else None, session.name)
            path_table(hold, paths, tables[(mode, corner)], "min", session.name)
            summary.append([f"hold {mode} {corner}", signed(ps(value)), "0", source,
                            signed(paths[0].slack) if paths else "n/a", path_brief(paths)])
    sections.append(hold)

    sections.append(port_section(report, tables, sessions, summary))
    sections.append(clock_section(report, tables, sessions, summary))
    sections.append(electrical_section(report, sessions, summary))
    sections.append(ir_section(report, ir_tables, summary))
    sections.append(layout_section(report, summary))
    sections.append(macro_section(sessions, derates))

    record.title("1 Summary")
    record.add("Each class's margin at sign-off against its limit, the own figure where an own")
    record.add("session measures the same thing, and what limits the worst item.")
    record.add()
    rows = []
    timing = []
    for name, value, limit, source, own, item in summary:
        try:
            margin = float(value) if limit == "0" else float(limit) - float(value)
        except ValueError:
            margin = None
        rows.append([name, value, limit, signed(margin, 3 if "%" in name else (2 if "fF" in name else 1)),
                     source, own, item])
        if margin is not None and name.split()[0] in ("setup", "hold", "port", "skew"):
            timing.append((margin, name, item, source))
    record.table(["Class", "Sign-off", "Limit", "Margin", "Source", "Own", "Worst item"], rows)
    if not timing:
        raise CheckError("no timing class has a margin")
    margin, name, item, source = min(timing)
    record.add(f"Smallest timing margin: {name}, {margin:+.1f} ps ({source}), at {item}.")
    for section in sections:
        record.lines.extend(section.lines)
    record.title("10 Run")
    record.add("Own STA sessions, one after another at most two threads each. A session is")
    record.add("reused while its layout, parasitics, constraints and script are unchanged.")
    record.add()
    record.table(["Session", "Run time s", "Finished", "Log"],
                 [[session.name, f"{session.seconds:.0f}", session.finished, session.log]
                  for session in sessions.values()]
                 + [["all sessions", f"{sum(session.seconds for session in sessions.values()):.0f}", "", ""]])
    record.add(f"This record was written in {time.time() - started:.0f} s from those sessions.")

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as target:
        target.write("\n".join(record.lines).rstrip() + "\n")
    note(f"record {options.out}")
    return True


def path_brief(paths):
    if not paths:
        return "no path"
    path = paths[0]
    return f"{path.start_pin} -> {path.end_pin}"


# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

def in_group(port, group):
    return any(port.startswith(prefix) for prefix in PORT_PREFIXES[group])


def port_section(report, tables, sessions, summary):
    section = Record()
    section.title("4 Port budgets, func")
    section.add("Each group's worst port path at SS, TT and FF against its budget (the external")
    section.add("delay of the path). Sign-off's figure is its worst endpoint slack on a path that")
    section.add("starts at an input of the group or ends at an output of the group. Its tables")
    section.add("keep one start for each endpoint, so a port path behind a worse register path")
    section.add("at the same endpoint does not show there.")
    section.add()
    rows = []
    worst_of_group = {}
    for group in PORT_GROUPS:
        for direction in ("input", "output"):
            for check, min_max in (("setup", "max"), ("hold", "min")):
                own = []
                for corner in CORNERS:
                    session = sessions[("func", corner)]
                    if group not in session.port_counts:
                        raise CheckError(f"{session.name}: no port group {group}")
                    label = f"port {group} {direction} {check}"
                    count = session.port_counts[group][0 if direction == "input" else 1]
                    if count == 0:
                        continue
                    for path in worst_paths(session, label, 1):
                        own.append((path.slack, corner, path))
                signoff = []
                for corner in CORNERS:
                    for kind, role, slack, end, start in tables[("func", corner)].slacks:
                        port = start if direction == "input" else end
                        if kind != min_max or "/" in port or not in_group(port, group):
                            continue
                        signoff.append((ps(slack), corner, start, end))
                if not own and not signoff:
                    continue
                own_worst = min(own, key=lambda entry: entry[0]) if own else None
                signoff_worst = min(signoff, key=lambda entry: entry[0]) if signoff else None
                if own_worst:
                    path = own_worst[2]
                    budget = path.input_budget if direction == "input" else path.output_budget
                    item = path.start_pin if direction == "input" else path.end_pin
                    other = path.end_pin if direction == "input" else path.start_pin
                    limit = f"{item} {'->' if direction == 'input' else '<-'} {other}"
                else:
                    budget, limit = None, "no timed path in own STA"
                rows.append([group, direction, check,
                             f"{budget:.0f}" if budget is not None else "n/a",
                             signed(signoff_worst[0]) if signoff_worst else "n/a",
                             signoff_worst[1] if signoff_worst else "",
                             signed(own_worst[0]) if own_worst else "n/a",
                             own_worst[1] if own_worst else "",
                             signed(own_worst[0] - signoff_worst[0]) if own_worst and signoff_worst else "n/a",
                             limit])
                if own_worst and (group not in worst_of_group or own_worst[0] < worst_of_group[group][0]):
                    worst_of_group[group] = (own_worst[0], direction, check, signoff_worst, limit)
    for group in PORT_GROUPS:
        if group not in worst_of_group:
            raise CheckError(f"no timed path at the ports of group {group}")
        own, direction, check, signoff, limit = worst_of_group[group]
        summary.append([f"port {group} ({direction} {check})", signed(signoff[0]) if signoff else "n/a", "0",
                        "tables func/CORNER/sta.tsv", signed(own), limit])
    section.table(["Group", "Port", "Check", "Budget ps", "Sign-off ps", "at", "Own ps", "at",
                   "Own less sign-off", "Worst port path (own STA func)"], rows)
    section.add("Sources: budget and own slack from own STA func/CORNER path reports, sign-off")
    section.add("slack from tables timing/func/CORNER/sta.tsv. 'n/a' in the sign-off column:")
    section.add("no endpoint's worst path in sign-off's tables starts at an input of the group.")
    return section


# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

def clock_section(report, tables, sessions, summary):
    section = Record()
    section.title("5 Clocks")
    section.add("5.1 Skew at port registers")
    section.add()
    section.add("Skew is a port register's clock arrival (mean of early and late) less the mean")
    section.add("arrival over every register of its clock. Sign-off's limit is in each item.")
    section.add()
    value, source = report.figure("port_skew_ns")
    rows = []
    worst_rows = []
    for mode in MODES:
        for corner in CORNERS:
            for clock in ("clk", "pclk"):
                entry, item_source = report.item("clocks", f"port_skew/{mode}/{corner}/{clock}")
                match = item_number(entry, item_source, r"^([\d.]+) ns \(at most ([\d.]+)\)")
                skew, limit = ps(float(match.group(1))), ps(float(match.group(2)))
                table = tables[(mode, corner)]
                session = sessions[(mode, corner)]
                mean = sum(arrival for name, (clk, arrival) in table.sinks.items() if clk == clock)
                count = sum(1 for clk, _ in table.sinks.values() if clk == clock)
                if count == 0:
                    raise CheckError(f"{table.where}: no sinks of {clock}")
                mean /= count
                own = {name: (late + early) / 2 for clk, name, late, early, _ in session.registers if clk == clock}
                if not own:
                    raise CheckError(f"{session.name}: no registers of {clock}")
                own_mean = sum(own.values()) / len(own)
                ports = [(abs(ps(arrival - mean)), name, ps(arrival - mean)) for name, (clk, arrival)
                         in table.sinks.items() if clk == clock and name in table.port_registers]
                ports.sort(reverse=True)
                own_worst = max(abs(own[name] - own_mean) for _, name, _ in ports if name in own) if ports else None
                arrival, arrival_source = report.figure(f"clock_arrival_{clock}_{mode}_{corner}_ns")
                rows.append([mode, corner, clock, f"{skew:.1f}", f"{limit:.0f}", f"{limit - skew:+.1f}",
                             f"{own_worst:.1f}" if own_worst is not None else "n/a",
                             f"{own_worst - skew:+.1f}" if own_worst is not None else "n/a",
                             f"{ps(arrival):.1f}", f"{own_mean:.1f}", item_source])
                if mode == "func" and clock == "clk":
                    for skew_abs, name, delta in ports[:3]:
                        worst_rows.append([corner, name, f"{delta:+.1f}",
                                           f"{own[name] - own_mean:+.1f}" if name in own else "n/a",
                                           f"tables func/{corner}; own STA func/{corner}"])
    section.table(["Mode", "Corner", "Clock", "Skew ps", "Limit ps", "Margin ps", "Own ps",
                   "Own less sign-off", "Mean sign-off", "Mean own", "Source"], rows)
    section.add("Skew, limit and margin: the report item named. Own skew: own STA MODE/CORNER on")
    section.add("the port registers that sign-off lists (timing/MODE/SS/audit.tsv). Mean sign-off:")
    section.add("report figures.clock_arrival_CLOCK_MODE_CORNER_ns. Mean own: own STA, every register.")
    section.add()
    section.add("Worst three port registers of clk in func at each corner (arrival less mean, ps):")
    section.add()
    section.table(["Corner", "Register clock pin", "Sign-off", "Own", "Source"], worst_rows)
    worst_item = max(rows, key=lambda row: float(row[3]) / float(row[4]))
    summary.append(["skew at port registers", f"{ps(value):.1f}", worst_item[4], source,
                    worst_item[6], f"{worst_item[0]} {worst_item[1]} {worst_item[2]}: {worst_rows[0][1] if worst_rows else ''}"])

    section.add("5.2 Clock slew at registers, TT")
    section.add()
    value, source = report.figure("clock_slew_ps")
    rows = []
    for mode in MODES:
        entry, item_source = report.item("clocks", f"slew/{mode}/TT")
        match = item_number(entry, item_source, r"^([\d.]+) ps \(at most ([\d.]+)\), (\S+);")
        slew, limit = float(match.group(1)), float(match.group(2))
        table = tables[(mode, "TT")]
        registers = sorted(((rise, name) for name, (macro, rise, fall) in table.registers.items() if not macro),
                           reverse=True)
        own = {name: slew_max for _, name, _, _, slew_max in sessions[(mode, "TT")].registers}
        for rank, (rise, name) in enumerate(registers[:3], 1):
            rows.append([mode, rank, name, f"{ps(rise):.2f}", f"{own[name]:.2f}" if name in own else "n/a",
                         f"{own[name] - ps(rise):+.2f}" if name in own else "n/a",
                         f"{limit:.0f}", f"{limit - ps(rise):+.1f}",
                         f"tables {mode}/TT sta.tsv; own STA {mode}/TT"])
        rows.append([mode, "item", match.group(3), f"{slew:.2f}", "", "", f"{limit:.0f}", f"{limit - slew:+.1f}",
                     item_source])
    section.table(["Mode", "#", "Clock pin", "Sign-off ps", "Own ps", "Own less sign-off", "Limit ps",
                   "Margin ps", "Source"], rows)
    limit = float(rows[-1][6])
    summary.append(["clock slew TT", f"{value:.2f}", f"{limit:.0f}", source, rows[0][4], rows[0][2]])
    return section


# ------------------------------------------------------------------------------
# Electrical
# ------------------------------------------------------------------------------

def electrical_section(report, sessions, summary):
    section = Record()
    section.title("6 Capacitance and fanout")
    section.add("6.1 Capacitance")
    section.add()
    rows = []
    worst = None
    for mode in MODES:
        for corner in CORNERS:
            entry, item_source = report.item("electrical", f"capacitance/{mode}/{corner}")
            match = item_number(entry, item_source, r"^(\d+) pins over; worst (\S+) ([\d.]+) fF \(at most ([\d.]+)\)")
            cap, limit = float(match.group(3)), float(match.group(4))
            rows.append([mode, corner, "sign-off", match.group(2), f"{cap:.2f}", f"{limit:.2f}",
                         f"{limit - cap:+.2f}", item_source])
            if worst is None or limit - cap < worst[0]:
                worst = (limit - cap, cap, limit, match.group(2), item_source, mode, corner)
            session = sessions[(mode, corner)]
            own = session.reports.get("capacitance", {}).get("rows", [])
            if not own:
                raise CheckError(f"{session.name}: no capacitance rows")
            rows[-1].insert(5, "")
            for rank, (pin, own_limit, own_cap, own_slack) in enumerate(own[:3], 1):
                rows.append([mode, corner, f"own {rank}", pin, f"{own_cap:.2f}",
                             f"{own_cap - cap:+.2f}" if rank == 1 else "", f"{own_limit:.2f}",
                             f"{own_slack:+.2f}", session.name])
    section.table(["Mode", "Corner", "Item", "Driver pin", "Cap fF", "Own less sign-off", "Limit fF",
                   "Margin fF", "Source"], rows)
    own = sessions[(worst[5], worst[6])].reports["capacitance"]["rows"][0]
    summary.append([f"capacitance {worst[5]} {worst[6]} (fF)", f"{worst[1]:.2f}", f"{worst[2]:.2f}", worst[4],
                    f"{own[2]:.2f}", worst[3]])

    section.add("6.2 Fanout")
    section.add()
    notes = [text for text in report.notes("electrical") if "fanout" in text]
    if not notes:
        raise CheckError("report checks.electrical says nothing of fanout")
    section.add(f"Sign-off: '{notes[0]}' (report checks.electrical notes), so there is no")
    section.add("margin to state. The largest loads, counted on the layout (own STA func/TT):")
    section.add()
    rows = [[rank, name, loads, kind, "own STA func/TT"]
            for rank, (name, loads, kind) in enumerate(sessions[("func", "TT")].fanouts, 1)]
    if not rows:
        raise CheckError("own STA func/TT counted no fanout")
    section.table(["#", "Net", "Loads", "Type", "Source"], rows)
    summary.append(["fanout", "no limit", "none", "report checks.electrical notes", str(rows[0][2]), rows[0][1]])
    return section


# ------------------------------------------------------------------------------
# IR
# ------------------------------------------------------------------------------

def read_voltages(folder, net):
    file_name = require(os.path.join(folder, f"{net}.voltage.csv"), "sign-off IR table")
    log = require(os.path.join(folder, f"{net}.log"), "sign-off IR log")
    supply = None
    with open(log) as source:
        for line in source:
            match = re.match(r"^Supply voltage\s*:\s*(\S+) V$", line.strip())
            if match:
                supply = float(match.group(1))
    if supply is None:
        raise CheckError(f"{log} gives no supply voltage")
    worst = {}
    with open(file_name) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{file_name}: unparsed header: {header}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 6:
                raise CheckError(f"{file_name}:{number}: unparsed line: {fields}")
            try:
                voltage = float(fields[5])
            except ValueError:
                raise CheckError(f"{file_name}:{number}: unparsed line: {fields}")
            drop = supply - voltage if net == "VDD" else voltage
            if fields[0] not in worst or drop > worst[fields[0]][0]:
                worst[fields[0]] = (drop, fields[3], fields[4])
    if not worst:
        raise CheckError(f"{file_name} has no rows")
    ranked = sorted(((drop, name, x, y) for name, (drop, x, y) in worst.items()), reverse=True)
    return {"supply": supply, "worst": ranked[:3], "file": file_name}


def ir_section(report, ir_tables, summary):
    section = Record()
    section.title("7 Static IR drop")
    section.add("Drop at the full-load workload from sign-off, and at 1.25 times that load")
    section.add("scaled linearly, as the own IR check does. Limits: 2.4% at full load, 3% at")
    section.add("1.25 times.")
    section.add()
    rows = []
    worst = None
    for net in ("VDD", "VSS"):
        entry, source = report.item("ir", f"drop/{net}")
        match = item_number(entry, source, r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)")
        pct, limit, mv = float(match.group(1)), float(match.group(2)), float(match.group(3))
        rows.append([net, "1x", f"{pct:.3f}", f"{mv:.2f}", f"{limit:.1f}", f"{limit - pct:+.3f}",
                     match.group(4), source])
        rows.append([net, "1.25x", f"{IR_LOAD_FACTOR * pct:.3f}", f"{IR_LOAD_FACTOR * mv:.2f}",
                     f"{IR_LIMIT_125_PCT:.1f}", f"{IR_LIMIT_125_PCT - IR_LOAD_FACTOR * pct:+.3f}", match.group(4),
                     f"{source}, times {IR_LOAD_FACTOR}"])
        if worst is None or pct > worst[0]:
            worst = (pct, net, match.group(4), source)
    section.table(["Rail", "Load", "Drop %", "Drop mV", "Limit %", "Margin %", "Worst at", "Source"], rows)
    section.add("Worst three instances of each rail at full load (largest drop over their pins):")
    section.add()
    rows = []
    # The ground rail's log gives 0 V, so both rails count against VDD
    supply = ir_tables["VDD"]["supply"]
    for net in ("VDD", "VSS"):
        table = ir_tables[net]
        for rank, (drop, name, x, y) in enumerate(table["worst"], 1):
            pct = 100 * drop / supply
            rows.append([net, rank, name, f"({x}, {y})", f"{1000 * drop:.2f}", f"{pct:.3f}",
                         f"{IR_LOAD_FACTOR * pct:.3f}", f"tables ir/{net}.voltage.csv"])
    section.table(["Rail", "#", "Instance", "Pin at (um)", "mV", "% 1x", "% 1.25x", "Source"], rows)
    value, source = report.figure("ir_drop_pct")
    summary.append(["IR 1x (%)", f"{value:.3f}", "2.4", source, "", f"{worst[1]} at {worst[2]}"])
    summary.append(["IR 1.25x (%)", f"{IR_LOAD_FACTOR * value:.3f}", f"{IR_LIMIT_125_PCT:.1f}",
                    f"{source} times {IR_LOAD_FACTOR}", "", f"{worst[1]} at {worst[2]}"])
    return section


# ------------------------------------------------------------------------------
# DRC and LVS
# ------------------------------------------------------------------------------

def layout_section(report, summary):
    section = Record()
    section.title("8 DRC and LVS")
    rows = []
    value, source = report.figure("drc_violations")
    rows.append(["drc", "violations", f"{value:.0f}", source])
    stock, stock_source = report.figure("drc_stock_markers")
    rows.append(["drc", "stock markers, not judged", f"{stock:.0f}", stock_source])
    for check in ("drc", "lvs"):
        for entry in report.data["checks"][check]["items"]:
            rows.append([check, entry["name"], f"{entry['status']}: {entry['text']}",
                         f"report checks.{check}.{entry['name']}"])
    section.table(["Check", "Item", "Count", "Source"], rows)
    for check in ("drc", "lvs"):
        for text in report.notes(check):
            section.add(f"Note ({check}): {text}")
    summary.append(["DRC violations", f"{value:.0f}", "0", source, "", "none"])
    opens, opens_source = report.item("lvs", "opens")
    shorts, shorts_source = report.item("lvs", "shorts")
    summary.append(["LVS", f"{shorts['text']}; {opens['text']}", "0", f"{shorts_source}, {opens_source}", "", ""])
    return section


# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------

def macro_section(sessions, derates):
    section = Record()
    section.title("9 Macro clocks, func")
    section.add("Each macro's clock arrival at its clock pin (mean of early and late) against")
    section.add("the mean arrival of the registers that drive its inputs and read its outputs,")
    section.add("at each corner (own STA func/CORNER).")
    section.add()
    rows = []
    for corner in CORNERS:
        session = sessions[("func", corner)]
        if not session.macro_clocks:
            raise CheckError(f"{session.name}: no macro clock rows")
        for entry in sorted(session.macro_clocks, key=lambda entry: entry["pin"]):
            arrival = (entry["late"] + entry["early"]) / 2
            rows.append([corner, entry["pin"], entry["master"], f"{arrival:.1f}",
                         entry["drivers"], f"{entry['drivers_mean']:.1f}", entry["readers"],
                         f"{entry['readers_mean']:.1f}", f"{entry['both_mean']:.1f}",
                         signed(arrival - entry["both_mean"])])
    section.table(["Corner", "Clock pin", "Macro", "Arrival", "Drivers", "Mean", "Readers", "Mean",
                   "Mean of both", "Macro less mean"], rows)

    section.add("Worst macro paths and the slack lost to the derates on the launch and capture")
    section.add("clock paths beyond their common pin (cells and nets early "
                f"{derates[('early', 'cell')]}, late {derates[('late', 'cell')]}).")
    section.add()
    rows = []
    notes = []
    for corner in CORNERS:
        session = sessions[("func", corner)]
        for check in ("setup", "hold"):
            paths = worst_paths(session, f"macro {check} in", 3) + worst_paths(session, f"macro {check} out", 3)
            paths = sorted(paths, key=lambda path: path.slack)[:3]
            for rank, path in enumerate(paths, 1):
                ocv = ocv_part(path, derates)
                rows.append([corner, check, rank, signed(path.slack), path.start_pin, path.end_pin,
                             f"{ocv['launch']:.1f}" if ocv else "n/a", f"{ocv['capture']:.1f}" if ocv else "n/a",
                             f"{ocv['lost']:.1f}" if ocv else "n/a", f"{ocv['uncredited']:.1f}" if ocv else "n/a",
                             signed(path.slack + ocv["lost"]) if ocv else "n/a", session.name])
                notes.append(f"  {corner} {check} {rank}: common pin {ocv['common'] if ocv else 'n/a'}; {describe(path)}")
    section.table(["Corner", "Check", "#", "Slack ps", "From", "To", "Launch beyond common ps",
                   "Capture beyond common ps", "OCV part ps", "Common part not credited ps",
                   "Slack without OCV part ps", "Source"], rows)
    section.add("Launch and capture delays beyond the common pin are without derate. On a path")
    section.add("from an input port the launch clock path is that of the port's reference pin,")
    section.add("and the timer removes no pessimism on the part it shares with the capture path:")
    section.add("that derate is shown apart and is not in the OCV part.")
    section.add()
    section.lines.extend(notes)
    section.add()
    return section


if __name__ == "__main__":
    options = arguments()
    main(lambda: build(options))
