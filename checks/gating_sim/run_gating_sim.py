#!/usr/bin/env python3
# ==============================================================================
# run_gating_sim.py
# Bench runs with gates open against gates working
# ==============================================================================

import argparse
import concurrent.futures
import filecmp
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# The failing case: the drain's ring gate loses its PI record term, as in the
# gating proof's failing case.
BAD_FILE = "rtl/cqc_drain.sv"
BAD_FROM = "assign ring_enable = reset | close_valid | burst_valid | record_valid | (address_count != 3'd0);"
BAD_TO = "assign ring_enable = reset | close_valid | burst_valid | (address_count != 3'd0);"

# Probes, reported only: each unit with the fix of a design review finding
# about a clock gate taken back out of the present file, by the reverse of
# the fixing commit's change (the B4 probe lacks the fix of B5 as well), or
# for B6, whose lines have changed since, by the line that the gate proofs'
# B6 case changes
PROBES = {
    "b3": ("rtl/cqc_context.sv", ["cd8fc49"]),
    "b4": ("rtl/cqc_ingress.sv", ["d44d966", "29b1f8a"]),
    "b5": ("rtl/cqc_ingress.sv", ["d44d966"]),
    "b6": ("rtl/cqc_order.sv", [("assign active = busy | busy_last;", "assign active = busy;")]),
}

# Differences printed per case; summary.json holds them all
SHOWN = 4

OPEN_MARK = "open clock gate "
KEPT_MARK = "kept clock gate "


# ------------------------------------------------------------------------------
# RTL copies
# ------------------------------------------------------------------------------


def bad_copy(work):
    text = open(os.path.join(ROOT, BAD_FILE)).read()
    if text.count(BAD_FROM) != 1:
        sys.exit(f"error: the ring gate line is not in {BAD_FILE} exactly once")
    path = os.path.join(work, os.path.basename(BAD_FILE))
    with open(path, "w") as handle:
        handle.write(text.replace(BAD_FROM, BAD_TO))
    return path


def probe_copy(work, name):
    """The present unit with the fixes of the probe's commits taken out."""
    source, commits = PROBES[name]
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(source))
    with open(os.path.join(ROOT, source)) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text)
    for commit in commits:
        if isinstance(commit, tuple):
            if text.count(commit[0]) != 1:
                sys.exit(f"error: the line of probe {name} is not in {source} exactly once")
            text = text.replace(*commit)
            with open(path, "w") as handle:
                handle.write(text)
            continue
        change = subprocess.run(["git", "diff", f"{commit}^", commit, "--", source], cwd=ROOT,
                                capture_output=True, text=True)
        if change.returncode != 0 or not change.stdout:
            sys.exit(f"error: git diff {commit}^ {commit} -- {source} failed: {change.stderr.strip()}")
        undone = subprocess.run(["patch", "-R", "-F", "3", "--no-backup-if-mismatch", path],
                                input=change.stdout, capture_output=True, text=True)
        if undone.returncode != 0:
            sys.exit(f"error: the change of {commit} does not come out of {source}: {undone.stdout.strip()}")
    return path


# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------


def build(name, folder, verilator, sources):
    os.makedirs(folder, exist_ok=True)
    if verilator is None:
        return {"name": name, "binary": None, "seconds": 0.0, "error": ""}
    binary = os.path.join(folder, "obj", "Vaswan_cqc_tb")
    if os.path.exists(binary):
        os.remove(binary)
    log = os.path.join(folder, "verilator.log")
    start = time.time()
    with open(log, "w") as handle:
        done = subprocess.run(shlex.split(verilator) + ["-Mdir", os.path.join(folder, "obj")] + sources,
                              stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.time() - start
    if done.returncode != 0 or not os.path.exists(binary):
        tail = open(log).read().splitlines()[-10:]
        return {"name": name, "binary": None, "seconds": seconds, "error": "\n".join(tail)}
    return {"name": name, "binary": binary, "seconds": seconds, "error": ""}


# ------------------------------------------------------------------------------
# Runs and records
# ------------------------------------------------------------------------------


def run_bench(start_command, folder, run, seed, timeout):
    stem = os.path.join(folder, f"{run}_seed{seed}")
    record = stem + ".rec"
    for stale in (record, stem + ".log"):
        if os.path.exists(stale):
            os.remove(stale)
    command = start_command + [f"+test={run}", f"+seed={seed}", "+period_ns=1", f"+port_record={record}"]
    result = {"record": record, "log": stem + ".log", "verdict": "", "marks": 0, "kept": 0, "seconds": 0.0}
    start = time.time()
    with open(stem + ".log", "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = None
    result["seconds"] = time.time() - start
    lines = open(stem + ".log", errors="replace").read().splitlines()
    result["marks"] = sum(line.startswith(OPEN_MARK) for line in lines)
    result["kept"] = sum(line.startswith(KEPT_MARK) for line in lines)
    verdicts = [line for line in lines if not line.startswith("- ")]
    errors = [line for line in verdicts if "%Error" in line]
    if code is None:
        result["verdict"] = f"stopped after {timeout} s"
    elif not verdicts:
        result["verdict"] = f"no output, exit {code}"
    elif code != 0 and errors:
        result["verdict"] = errors[0]
    else:
        result["verdict"] = verdicts[-1]
    return result


def read_record(path, cut_short=False):
    """Change lists per port, the cycle counts and a fault, if any."""
    if not os.path.exists(path):
        return None, None, "record missing"
    changes = {}
    ends = None
    last = {"clk": 0, "pclk": 0}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "end":
                ends = {"clk": int(fields[1]), "pclk": int(fields[2])}
            elif len(fields) == 4 and fields[0] in last:
                changes.setdefault(fields[2], (fields[0], []))[1].append((int(fields[1]), fields[3]))
                last[fields[0]] = int(fields[1])
            else:
                return None, None, f"bad record line: {line.strip()}"
    if not changes:
        return None, None, "record empty"
    # A variant run stopped by an RTL assertion writes no end line. Its record
    # is compared up to the last cycle it holds.
    if ends is None and cut_short:
        return changes, dict(last, short=True), ""
    if ends is None:
        return None, None, "record has no end line"
    return changes, ends, ""


def value_at(changes, cycle):
    value = None
    for when, seen in changes:
        if when > cycle:
            break
        value = seen
    return value


def first_difference(reference, other):
    """Earliest differing cycle of each clock, with the ports and both values."""
    found = {}
    ends_a, ends_b = reference[1], other[1]
    for port in sorted(set(reference[0]) | set(other[0])):
        clock, changes_a = reference[0].get(port, (None, []))
        clock_b, changes_b = other[0].get(port, (None, []))
        clock = clock or clock_b
        cycle = None
        for index in range(max(len(changes_a), len(changes_b))):
            a = changes_a[index] if index < len(changes_a) else None
            b = changes_b[index] if index < len(changes_b) else None
            if a != b:
                cycle = min(entry[0] for entry in (a, b) if entry is not None)
                break
        if cycle is None:
            continue
        # A change past the end of the shorter run is a difference of run length.
        if cycle > min(ends_a[clock], ends_b[clock]):
            continue
        entry = found.setdefault(clock, {"cycle": cycle, "ports": []})
        if cycle < entry["cycle"]:
            entry["cycle"] = cycle
            entry["ports"] = []
        if cycle == entry["cycle"]:
            entry["ports"].append({"port": port, "reference": value_at(changes_a, cycle),
                                   "other": value_at(changes_b, cycle)})
    short = ends_a.get("short") or ends_b.get("short")
    for clock in ("clk", "pclk"):
        if clock not in found and ends_a[clock] != ends_b[clock] and not short:
            found[clock] = {"cycle": min(ends_a[clock], ends_b[clock]) + 1,
                            "ports": [{"port": "run length", "reference": str(ends_a[clock]),
                                       "other": str(ends_b[clock])}]}
    return found


def missing_ports(changes, outputs):
    """Outputs of the top absent from the record's first cycle."""
    first = {port for port, (clock, entries) in changes.items() if entries and entries[0][0] == 1}
    return sorted(set(outputs) - first)


def top_outputs():
    text = open(os.path.join(ROOT, "rtl", "aswan_cqc.sv")).read()
    header = text[text.index("module aswan_cqc"):text.index(");")]
    return re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header, re.MULTILINE)


def compare(reference_run, other_run, outputs, cut_short=False):
    reference = read_record(reference_run["record"])
    other = read_record(other_run["record"], cut_short)
    faults = [f"{side}: {fault}" for side, (_, _, fault) in (("open", reference), ("gated", other)) if fault]
    if faults:
        return {"state": "no record", "faults": faults, "difference": {}}
    for side, record in (("open", reference), ("gated", other)):
        missing = missing_ports(record[0], outputs)
        if missing:
            faults.append(f"{side}: ports not recorded in cycle 1: {', '.join(missing)}")
    if faults:
        return {"state": "no record", "faults": faults, "difference": {}}
    cycles = {"clk": reference[1]["clk"], "pclk": reference[1]["pclk"]}
    if filecmp.cmp(reference_run["record"], other_run["record"], shallow=False):
        return {"state": "equal", "faults": [], "difference": {}, "cycles": cycles}
    difference = first_difference(reference, other)
    return {"state": "differs" if difference else "equal", "faults": [], "difference": difference,
            "cycles": cycles}


def describe(difference):
    parts = []
    for clock in ("clk", "pclk"):
        if clock in difference:
            entry = difference[clock]
            ports = ", ".join(f"{item['port']} open {item['reference']} gated {item['other']}"
                              for item in entry["ports"])
            parts.append(f"{clock} cycle {entry['cycle']}: {ports}")
    return "; ".join(parts)


# ------------------------------------------------------------------------------
# One run and seed in every build
# ------------------------------------------------------------------------------


def case(builds, build_root, run, seed, timeout, outputs, keep):
    runs = {}
    for name, made in builds.items():
        folder = os.path.join(build_root, name, "runs")
        os.makedirs(folder, exist_ok=True)
        runs[name] = run_bench(made["start"], folder, run, seed, timeout)
    result = {"run": run, "seed": seed, "runs": runs, "comparisons": {}}
    for name in builds:
        if name != "open":
            result["comparisons"][name] = compare(runs["open"], runs[name], outputs, name != "gated")
    if not keep:
        for name, comparison in result["comparisons"].items():
            if comparison["state"] == "equal":
                os.remove(runs[name]["record"])
        if all(comparison["state"] == "equal" for comparison in result["comparisons"].values()):
            os.remove(runs["open"]["record"])
    return result


# ------------------------------------------------------------------------------
# Whole check
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    tool = parser.add_mutually_exclusive_group(required=True)
    tool.add_argument("--verilator", help="Verilator command and options, without sources")
    tool.add_argument("--simulator", help="compile-and-run command, without sources and plusargs")
    parser.add_argument("--rtl", required=True, nargs="+")
    parser.add_argument("--bench", required=True, nargs="+")
    parser.add_argument("--runs", required=True, nargs="+")
    parser.add_argument("--seeds", required=True, nargs="+", type=int)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--run-timeout", type=int, default=600)
    parser.add_argument("--keep-records", action="store_true")
    arguments = parser.parse_args()
    arguments.build = os.path.abspath(arguments.build)
    start = time.time()

    os.makedirs(arguments.build, exist_ok=True)
    copies = os.path.join(arguments.build, "rtl")
    os.makedirs(copies, exist_ok=True)
    record_source = os.path.join(HERE, "port_record.sv")
    open_model = os.path.join(HERE, "open_clock_gate.sv")
    real = list(arguments.rtl)

    def swapped(path, copy):
        return [source for source in real if os.path.normpath(source) != os.path.normpath(path)] + [copy]

    bench = list(arguments.bench) + [record_source]
    plans = {
        "open": real + bench + [open_model],
        "gated": real + bench,
        "bad": swapped(BAD_FILE, bad_copy(copies)) + bench,
    }
    for name, (source, _) in PROBES.items():
        plans[name] = swapped(source, probe_copy(copies, name)) + bench

    # builds
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        made = list(pool.map(lambda name: build(name, os.path.join(arguments.build, name),
                                                arguments.verilator, plans[name]), plans))
    # The simulator compiles in each run, so its runs start from the sources.
    for item in made:
        if arguments.verilator:
            item["start"] = [item["binary"]]
        else:
            item["start"] = shlex.split(arguments.simulator) + plans[item["name"]]
    builds = {item["name"]: item for item in made}
    built_at = time.time()
    for item in made:
        if not arguments.verilator:
            continue
        print(f"build {item['name']:6s} {item['seconds']:5.0f} s{'  FAILED' if item['error'] else ''}")
        if item["error"]:
            print("      " + item["error"].replace("\n", "\n      "))
    if any(item["error"] for item in made):
        print("gating-sim FAIL: a build failed")
        return 1

    # runs
    outputs = top_outputs()
    cases = [(run, seed) for seed in arguments.seeds for run in arguments.runs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda pair: case(builds, arguments.build, pair[0], pair[1],
                                                  arguments.run_timeout, outputs, arguments.keep_records),
                                cases))

    # verdicts
    problems = []
    bad_hits = []
    clk_cycles = 0
    pclk_cycles = 0
    print(f"\n{'run':14s}{'seed':>5s}  {'open':8s}{'gated':8s}{'gated vs open':15s}{'bad vs open':13s}"
          + "".join(f"{name.upper() + ' vs open':12s}" for name in PROBES) + f"{'clk cycles':>11s}")
    for result in results:
        runs = result["runs"]
        comparisons = result["comparisons"]
        label = f"{result['run']} seed {result['seed']}"
        for name in ("open", "gated"):
            if runs[name]["verdict"] != "BENCH PASS":
                problems.append(f"{label}: {name} build ended '{runs[name]['verdict']}'")
        if runs["open"]["marks"] == 0:
            problems.append(f"{label}: the open build did not run the open gate model")
        if runs["open"]["kept"] != 1:
            problems.append(f"{label}: the open build kept {runs['open']['kept']} gates working, not the timer's alone")
        for name in ["gated", "bad"] + list(PROBES):
            if runs[name]["marks"] != 0:
                problems.append(f"{label}: the {name} build ran the open gate model")
        real_state = comparisons["gated"]["state"]
        if real_state != "equal":
            detail = "; ".join(comparisons["gated"]["faults"]) or describe(comparisons["gated"]["difference"])
            problems.append(f"{label}: gated and open builds {real_state}: {detail}")
        if comparisons["bad"]["state"] == "differs":
            bad_hits.append((result, comparisons["bad"]))
        elif comparisons["bad"]["state"] != "equal":
            problems.append(f"{label}: failing case: {'; '.join(comparisons['bad']['faults'])}")
        for name in PROBES:
            if comparisons[name]["state"] == "no record":
                problems.append(f"{label}: {name.upper()} probe: {'; '.join(comparisons[name]['faults'])}")
        cycles = comparisons["gated"].get("cycles", {})
        clk_cycles += cycles.get("clk", 0)
        pclk_cycles += cycles.get("pclk", 0)
        verdict = {"BENCH PASS": "pass"}
        print(f"{result['run']:14s}{result['seed']:5d}  "
              f"{verdict.get(runs['open']['verdict'], 'FAIL'):8s}{verdict.get(runs['gated']['verdict'], 'FAIL'):8s}"
              f"{real_state:15s}{comparisons['bad']['state']:13s}"
              + "".join(f"{comparisons[name]['state']:12s}" for name in PROBES) + f"{cycles.get('clk', 0):11d}")

    print(f"\ncompared {len(results)} runs, {clk_cycles} clk cycles and {pclk_cycles} pclk cycles "
          f"of every output port")
    equal = sum(result["comparisons"]["gated"]["state"] == "equal" for result in results)
    print(f"gated against open: {equal} of {len(results)} runs equal")

    print(f"failing case (ring gate without record_valid): differs on {len(bad_hits)} of {len(results)} runs")
    for result, comparison in bad_hits[:SHOWN]:
        bad_run = result["runs"]["bad"]["verdict"]
        print(f"      {result['run']} seed {result['seed']}: {describe(comparison['difference'])} "
              f"(bench: {bad_run})")
    if not bad_hits:
        problems.append("the failing case showed no difference on any run")

    for name, (source, commits) in PROBES.items():
        hits = [result for result in results if result["comparisons"][name]["state"] == "differs"]
        change = ", ".join(f"'{item[1]}'" if isinstance(item, tuple) else f"before {item}" for item in commits)
        print(f"{name.upper()} probe ({source} {change}), information only: "
              f"differs on {len(hits)} of {len(results)} runs")
        for result in hits[:SHOWN]:
            print(f"      {result['run']} seed {result['seed']}: {describe(result['comparisons'][name]['difference'])} "
                  f"(bench: {result['runs'][name]['verdict']})")

    for problem in problems:
        print(f"error: {problem}")
    with open(os.path.join(arguments.build, "summary.json"), "w") as handle:
        json.dump({"builds": made, "results": results, "problems": problems}, handle, indent=2)
    print(f"builds {built_at - start:.0f} s, runs {time.time() - built_at:.0f} s")
    print("gating-sim FAIL" if problems else "gating-sim PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
