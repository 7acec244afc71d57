#!/usr/bin/env python3
# ==============================================================================
# power.py
# Idle, partial and full-load power with macro duty
# ==============================================================================

import argparse
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from activity import cell_groups, macro_pins, read_netlist, read_window, write_saif
from common import CheckError, cell_models, command, figure, layout_netlist, main, note, require, run, summary_to

RUNS = ("idle", "partial", "workload")
IDLE_RATIO_MAX = 15.0
PARTIAL_RATIO_MAX = 35.0
SCOPE = ["power_trace_tb", "bench", "dut"]
CLOCK_PERIOD_PS = 1000
CORNER = "TT"
GROUPS = ("clock_tree", "registers", "logic")

# Macro power for IR when enabled every cycle, in mW
MACRO_FULL_MW = {
    "fakeram7_64x256": 4.0,
    "fakeram_256x64": 4.0,
    "fakeram7_64x28": 1.5,
    "fakeregfile_128x64": 1.5,
    "fakeregfile_32x46": 1.5,
}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--routed", default="")
    parser.add_argument("--routed-def", default="")
    parser.add_argument("--placed-def", default="")
    parser.add_argument("--placed-netlist", default="")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--runs", default=",".join(RUNS))
    parser.add_argument("--keep-traces", action="store_true")
    parser.add_argument("--reuse", action="store_true", help="take the activity of an earlier run of this check")
    parser.add_argument("--substitute", default="", help="RUN=OTHER: judge OTHER's activity as RUN's")
    parser.add_argument("--signoff-config", default="signoff/aswan_cqc.toml")
    parser.add_argument("--summary", default="", help="JSON file for the figures")
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def trace(run_name, netlist, cells, macros, ports):
    """Simulates one bench run on the netlist and turns its window into SAIF."""
    with open(require(options.design, "design description")) as description:
        bench = json.load(description)["bench"]
    vcd = os.path.join(options.build, f"{run_name}.vcd")
    log_path = os.path.join(options.build, f"{run_name}.log")
    includes = sum((["-I", folder] for folder in bench["inc"] + ["checks"]), [])
    sources = cell_models(options.build, netlist) + [netlist, "rtl/cqc_pkg.sv"] + bench["files"] + \
        ["checks/power_trace_tb.sv"]
    seconds = run(command("CHECKS_SIM") + includes + ["--top", "power_trace_tb"] + sources +
                  [f"+test={run_name}", f"+trace={vcd}", f"+period_ns={CLOCK_PERIOD_PS / 1000}"],
                  log_path, options.timeout)

    start = end = None
    verdict = None
    with open(log_path, errors="replace") as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "TRACE":
                if fields[1] == "START":
                    start = int(fields[2])
                elif fields[1] == "END":
                    end = int(fields[2])
            elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdict = line.strip()
    if start is None or end is None or end <= start:
        raise CheckError(f"no trace window in {log_path}")
    note(f"{run_name}: {seconds:.0f} s of simulation, window {start / 1000:.0f} to {end / 1000:.0f} ns")
    if verdict != "BENCH PASS":
        print(f"{run_name}: the bench on this netlist ended with: {verdict}")

    activity = read_window(require(vcd, "trace"), start, end, macros)
    saif = os.path.join(options.build, f"{run_name}.saif")
    missing = write_saif(saif, activity, end - start, SCOPE, cells, ports)
    if missing:
        note(f"{run_name}: {missing} cell pins on nets outside the trace")
    toggles = {name: count for name, count in zip(activity["bits"], activity["toggles"]) if count}
    with open(os.path.join(options.build, f"{run_name}.toggles.json"), "w") as target:
        json.dump(toggles, target)
    if not options.keep_traces:
        os.remove(vcd)
    summary = {"saif": saif, "macro_enables": activity["macro_enables"],
               "cycles": (end - start) // CLOCK_PERIOD_PS, "bench_passed": verdict == "BENCH PASS"}
    with open(os.path.join(options.build, f"{run_name}.summary.json"), "w") as target:
        json.dump(summary, target)
    return summary


def earlier_trace(run_name):
    path = os.path.join(options.build, f"{run_name}.summary.json")
    with open(require(path, "activity of an earlier run")) as source:
        summary = json.load(source)
    require(summary["saif"], "SAIF of an earlier run")
    note(f"{run_name}: activity of an earlier run, {path}")
    return summary


def standard_cell_mw(report):
    return 1000.0 * (report["Total"]["total"] - report["Macro"]["total"] - report["Pad"]["total"])


def group_power(path, groups, standard_mw):
    """Internal and switching power of the clock tree, the registers and the
    logic, and the leakage of all three, from the per-instance report."""
    with open(require(path, "per-instance power report")) as source:
        rows = json.load(source)
    by_name = {instance.replace("\\", ""): group for instance, group in groups.items()}
    split = {group: 0.0 for group in GROUPS + ("leakage",)}
    seen = set()
    for row in rows:
        name = row["name"].replace("\\", "")
        group = by_name.get(name)
        if group is None:
            raise CheckError(f"{path}: {name} is not a cell of the netlist")
        seen.add(name)
        if group not in GROUPS:
            continue
        split[group] += 1000.0 * (float(row["internal"]) + float(row["switching"]))
        split["leakage"] += 1000.0 * float(row["leakage"])
    missing = [name for name, group in by_name.items() if group in GROUPS and name not in seen]
    if missing:
        raise CheckError(f"{path}: {len(missing)} cells not reported, {missing[0]} the first")

    # The groups must add up to the design report, or the split is not the same power.
    total = sum(split.values())
    if abs(total - standard_mw) > 0.002 * standard_mw + 1e-4:
        raise CheckError(f"{path}: the cells add up to {total:.4f} mW, the design report to {standard_mw:.4f} mW")
    return split


def check():
    os.makedirs(options.build, exist_ok=True)
    summary_to(options.summary)
    netlist, stage = layout_netlist(options.routed, options.placed_def, options.placed_netlist)
    def_path = options.routed_def if stage == "routed" else options.placed_def
    require(def_path, "layout DEF")
    cells = read_netlist(netlist)
    macros = macro_pins(netlist)
    if len(macros) != 12:
        raise CheckError(f"{len(macros)} macros in {netlist}, 12 expected")
    ports = port_bits(netlist)

    runs = options.runs.split(",")
    results = {}
    saifs = []
    for run_name in runs:
        if run_name not in RUNS:
            raise CheckError(f"unknown run {run_name}")
    substitutes = dict(pair.split("=") for pair in options.substitute.split(",") if pair)
    for run_name in runs:
        source = substitutes.get(run_name, run_name)
        if source != run_name:
            note(f"{run_name} is judged on the activity of {source}")
        if options.reuse or source != run_name:
            results[run_name] = earlier_trace(source)
        else:
            results[run_name] = trace(run_name, netlist, cells, macros, ports)
        saifs += [run_name, results[run_name]["saif"]]

    spef = os.path.join(options.build, "parasitics.spef")
    env = dict(os.environ, DEF=def_path, STAGE=stage, SDC=options.sdc, SPEF=spef)
    run(command("CHECKS_TCL") + ["checks/parasitics.tcl"], os.path.join(options.build, "parasitics.log"),
        options.timeout, env=env)
    env = dict(os.environ, NETLIST=netlist, STAGE=stage, SDC=options.sdc, SPEF=spef, OUT=options.build,
               SCOPE="/".join(SCOPE), RUNS=" ".join(saifs))
    log_path = os.path.join(options.build, "power.log")
    run(command("CHECKS_TCL") + ["checks/power.tcl"], log_path, options.timeout, env=env)
    with open(log_path) as log:
        text = log.read()
    if "POWER END" not in text:
        raise CheckError(f"power report incomplete, {log_path}")
    if "unannotated     0" not in text.replace("\t", " "):
        print("\n".join(line for line in text.splitlines() if "annotated" in line))
        raise CheckError("pins without activity from the trace")

    groups, roots = cell_groups(cells, macros)
    counts = {group: sum(1 for value in groups.values() if value == group) for group in GROUPS}
    note(f"clock tree from {' and '.join(roots)}: {counts['clock_tree']} buffers, inverters and clock gates, "
         f"{counts['registers']} registers, {counts['logic']} logic cells")

    passed = True
    power = {}
    for run_name in runs:
        where = f"{run_name} run, {CORNER}"
        with open(os.path.join(options.build, f"{run_name}.power.json")) as source:
            report = json.load(source)
        power[run_name] = standard_cell_mw(report)
        split = group_power(os.path.join(options.build, f"{run_name}.instances.json"), groups, power[run_name])
        figure(f"power_{run_name}_mw", power[run_name], "mW", where)
        for group in GROUPS:
            figure(f"power_{run_name}_{group}_mw", split[group], "mW", f"{where}, internal and switching")
        figure(f"power_{run_name}_leakage_mw", 1000.0 * (report["Total"]["leakage"] - report["Macro"]["leakage"]),
               "mW", where)
        figure(f"power_{run_name}_clock_mw", 1000.0 * report["Clock"]["total"], "mW",
               f"{where}, the timer's clock group with leakage")
        figure(f"power_{run_name}_macro_liberty_mw", 1000.0 * report["Macro"]["total"], "mW",
               f"{where}, Liberty views of the macros")
        figure(f"power_{run_name}_macro_liberty_leakage_mw", 1000.0 * report["Macro"]["leakage"], "mW",
               f"{where}, Liberty views of the macros")
        figure(f"power_{run_name}_window_cycles", results[run_name]["cycles"], "cycles", f"{run_name} run")
        figure(f"power_{run_name}_bench_pass", int(results[run_name]["bench_passed"]), "", f"{run_name} run")

    # Ratios against full load
    if "workload" in power:
        full = power["workload"]
        for run_name, limit in (("idle", IDLE_RATIO_MAX), ("partial", PARTIAL_RATIO_MAX)):
            if run_name in power:
                ratio = 100.0 * power[run_name] / full
                figure(f"power_{run_name}_ratio_pct", ratio, "%", f"{run_name} over workload run, {CORNER}")
                figure(f"power_{run_name}_ratio_limit_pct", limit, "%", "specification")
                good = ratio <= limit
                print(f"{run_name} power {power[run_name]:.3f} mW is {ratio:.1f}% of full load "
                      f"{full:.3f} mW, at most {limit:.0f}%: {'pass' if good else 'FAIL'}")
                passed = passed and good

    # Macro enables in idle
    if "idle" in results:
        enables = results["idle"]["macro_enables"]
        total = sum(enables.values())
        figure("idle_macro_enables", total, "edges", "idle run")
        for instance, count in sorted(enables.items()):
            if count:
                print(f"idle: {instance} enabled on {count} edges")
        print(f"macro enables in the idle window: {total}, target 0: {'pass' if total == 0 else 'FAIL'}")
        passed = passed and total == 0

    # Macro power for IR from the full-load duty
    derived = {}
    if "workload" in results:
        cycles = results["workload"]["cycles"]
        enables = results["workload"]["macro_enables"]
        fragment = os.path.join(options.build, "macro_mw.toml")
        with open(fragment, "w") as target:
            target.write("[power.macro_mw]\n")
            for instance in sorted(enables):
                master = macros[instance][0]
                duty = enables[instance] / cycles
                milliwatts = MACRO_FULL_MW[master] * duty
                figure(f"macro_duty_{instance}", duty, "", "workload run")
                target.write(f"# {instance}: duty {duty:.4f} of {MACRO_FULL_MW[master]} mW\n")
            by_master = {}
            for instance in enables:
                master = macros[instance][0]
                by_master.setdefault(master, []).append(MACRO_FULL_MW[master] * enables[instance] / cycles)
            for master, values in sorted(by_master.items()):
                highest = max(values)
                figure(f"macro_mw_{master}", highest, "mW", "workload run, busiest instance")
                target.write(f'"{master}" = {highest:.3f}\n')
                derived[master] = highest
        note(f"macro power for IR written to {fragment}, each master at its busiest instance")
        with open(fragment) as source:
            print(source.read().rstrip())

    # Configured macro power
    config = require(options.signoff_config, "sign-off configuration")
    with open(config, "rb") as source:
        configured = tomllib.load(source).get("power", {}).get("macro_mw", {})
    instances = {}
    for instance, (master, ports) in macros.items():
        instances[master] = instances.get(master, 0) + 1
    for master in sorted(instances):
        if master not in configured:
            raise CheckError(f"{config} gives no power.macro_mw for {master}")
        figure(f"macro_count_{master}", instances[master], "instances", "routed netlist")
        figure(f"macro_full_mw_{master}", MACRO_FULL_MW[master], "mW",
               "power check's MACRO_FULL_MW, enabled every cycle")
        figure(f"macro_signoff_mw_{master}", float(configured[master]), "mW",
               f"power.macro_mw of {config}, each instance")
    figure("macro_full_total_mw", sum(MACRO_FULL_MW[master] * count for master, count in instances.items()),
           "mW", "power check's MACRO_FULL_MW, every macro enabled every cycle")
    figure("macro_signoff_total_mw", sum(float(configured[master]) * count for master, count in instances.items()),
           "mW", f"power.macro_mw of {config}, added by sign-off to the Liberty power")
    for master, value in sorted(derived.items()):
        if f"{value:.3f}" != f"{float(configured[master]):.3f}":
            note(f"{master}: {value:.3f} mW from the workload run, {configured[master]} mW in {config}")
    for run_name in runs:
        cycles = results[run_name]["cycles"]
        enables = results[run_name]["macro_enables"]
        duty_mw = sum(MACRO_FULL_MW[macros[instance][0]] * count / cycles for instance, count in enables.items())
        figure(f"power_{run_name}_macro_duty_mw", duty_mw, "mW",
               f"{run_name} run, power check's macro power times each macro's enable duty")

    if stage != "routed":
        note("figures are from the placed netlist with estimated parasitics, not the routed one")
    return passed


def port_bits(netlist):
    """Port bits of the netlist's top module, as the trace names them."""
    bits = []
    with open(netlist) as source:
        for line in source:
            fields = line.replace(";", " ").replace(",", " ").split()
            if not fields or fields[0] not in ("input", "output"):
                continue
            if len(fields) >= 3 and fields[1].startswith("["):
                high, low = (int(part) for part in fields[1].strip("[]").split(":"))
                for name in fields[2:]:
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits += fields[1:]
    if not bits:
        raise CheckError(f"{netlist}: no ports")
    return bits


if __name__ == "__main__":
    options = arguments()
    main(check)
