#!/usr/bin/env python3
# ==============================================================================
# run_assumption_sim.py
# Bench runs with the assumptions of the gating proofs bound as assertions
# ==============================================================================
#
# The unit-gate proofs take the inputs of some units as the top is believed to
# give them: the back cases by assumptions R1, R2 and T1 to T5 (assumptions_back.sv),
# the fill, ingress and pipeline cases by the wrappers' models F1 to F10
# (assumptions_front.sv). This script builds the bench with both files bound
# into the design and runs every bench run on the given seeds. A run passes
# when it ends BENCH PASS and no assertion fired. An assertion stops the run.
#
# Each failing case is a copy of one RTL file altered to break one assumption,
# and its named run must stop on that assumption's assertion. If it does not,
# the check fails.

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

ASSUMPTIONS = [os.path.join(HERE, "assumptions_back.sv"), os.path.join(HERE, "assumptions_front.sv")]

# R1: the register unit's command done also follows any waiting command
# request, granted or not.
# R2: the fill unit's invalidate keeps waiting after its retry, so the retry
# repeats before the command is granted again.
# F2: the lookup no longer kills an operation in P1 whose source rewinds in
# that cycle, so the killed operation is answered in P2.
# T4: the drain reports each issue on the stream next to its own, so the
# tracker hears of an issue for a stream that owes no write.
FAILING_CASES = [
    {"name": "bad_r1", "assumption": "R1", "file": "rtl/aswan_cqc.sv",
     "from": ".command_done      (command_done_lookup | command_done_pipeline),",
     "to": ".command_done      (command_done_lookup | command_done_pipeline | command_req_valid),",
     "run": "config", "message": "command done with no granted command waiting for it"},
    {"name": "bad_r2", "assumption": "R2", "file": "rtl/cqc_fill.sv",
     "from": "    end else if (command_retry) begin\n      command_wait <= 1'b0;",
     "to": "    end else if (1'b0) begin\n      command_wait <= 1'b0;",
     "run": "miss", "message": "command retry with no granted command waiting for it"},
    {"name": "bad_f2", "assumption": "F2", "file": "rtl/cqc_lookup.sv",
     "from": "assign p1_enter      = p1_valid & ~kill_p1;",
     "to": "assign p1_enter      = p1_valid;",
     "run": "miss", "message": "commit or rewind with no operation due from P1"},
    {"name": "bad_t4", "assumption": "T4", "file": "rtl/cqc_drain.sv",
     "from": "      issue_stream <= axi_awid;",
     "to": "      issue_stream <= axi_awid ^ 5'd1;",
     "run": "workload", "message": "issue for a stream owed no write"},
]

ASSERTION_MARK = "Assertion failed"


def messages():
    found = []
    for path in ASSUMPTIONS:
        found += re.findall(r'\$error\("([^"]+)"\)', open(path).read())
    return found


def bad_copy(folder, case):
    text = open(os.path.join(ROOT, case["file"])).read()
    if text.count(case["from"]) != 1:
        sys.exit(f"error: the line to change for {case['name']} is not in {case['file']} exactly once")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(case["file"]))
    with open(path, "w") as handle:
        handle.write(text.replace(case["from"], case["to"]))
    return path


def build(folder, verilator, sources):
    os.makedirs(folder, exist_ok=True)
    if verilator is None:
        return None, 0.0
    binary = os.path.join(folder, "obj", "Vaswan_cqc_tb")
    if os.path.exists(binary):
        os.remove(binary)
    log = os.path.join(folder, "verilator.log")
    start = time.time()
    with open(log, "w") as handle:
        done = subprocess.run(shlex.split(verilator) + ["-Mdir", os.path.join(folder, "obj")] + sources,
                              stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if done.returncode != 0 or not os.path.exists(binary):
        tail = "\n".join(open(log).read().splitlines()[-10:])
        sys.exit(f"error: build in {folder} failed:\n{tail}")
    return binary, time.time() - start


def run_bench(start_command, folder, run, seed, timeout):
    log = os.path.join(folder, f"{run}_seed{seed}.log")
    command = start_command + [f"+test={run}", f"+seed={seed}", "+period_ns=1"]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
            stopped = False
        except subprocess.TimeoutExpired:
            stopped = True
    lines = open(log, errors="replace").read().splitlines()
    fired = [line for line in lines if ASSERTION_MARK in line]
    verdicts = [line for line in lines if not line.startswith("- ")]
    last = verdicts[-1] if verdicts else ""
    if stopped:
        verdict = f"stopped after {timeout} s"
    elif fired:
        verdict = fired[0].strip()
    elif last == "BENCH PASS":
        verdict = "BENCH PASS"
    else:
        verdict = last or "no output"
    return {"run": run, "seed": seed, "verdict": verdict, "fired": fired}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    tool = parser.add_mutually_exclusive_group(required=True)
    tool.add_argument("--verilator", help="Verilator command and options, without sources")
    tool.add_argument("--simulator", help="compile-and-run command, without sources and plusargs")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    work = os.path.abspath(args.build)
    os.makedirs(work, exist_ok=True)
    builds = {"design": args.rtl + args.bench + ASSUMPTIONS}
    for case in FAILING_CASES:
        folder = os.path.join(work, case["name"])
        copy = bad_copy(folder, case)
        rtl = [copy if path == case["file"] else path for path in args.rtl]
        builds[case["name"]] = rtl + args.bench + ASSUMPTIONS

    # One build per case, each on one core
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(len(builds), args.jobs)) as pool:
        started = {name: pool.submit(build, os.path.join(work, name), args.verilator, sources)
                   for name, sources in builds.items()}
        binaries = {name: future.result() for name, future in started.items()}
    if args.verilator:
        print("built in " + ", ".join(f"{seconds:.0f} s ({name})" for name, (_, seconds) in binaries.items()))
        starts = {name: [binary] for name, (binary, _) in binaries.items()}
    else:
        starts = {name: shlex.split(args.simulator) + sources for name, sources in builds.items()}

    cases = [("design", run, seed) for seed in args.seeds for run in args.runs]
    cases += [(case["name"], case["run"], args.seeds[0]) for case in FAILING_CASES]
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda case: run_bench(starts[case[0]], os.path.join(work, case[0]),
                                                    case[1], case[2], args.timeout), cases))
    print(f"ran {len(cases)} runs in {time.time() - start:.0f} s, {args.jobs} at a time")
    results = done[:-len(FAILING_CASES)]
    bad_results = done[-len(FAILING_CASES):]

    failed = False
    for result in results:
        ok = result["verdict"] == "BENCH PASS"
        failed |= not ok
        print(f"{'pass' if ok else 'FAIL'}  {result['run']} seed {result['seed']}"
              + ("" if ok else f": {result['verdict']}"))

    for case, result in zip(FAILING_CASES, bad_results):
        result["case"] = case["name"]
        result["stopped_as_expected"] = any(case["message"] in line for line in result["fired"])
        failed |= not result["stopped_as_expected"]
        print(f"{'pass' if result['stopped_as_expected'] else 'FAIL'}  failing case {case['name']} "
              f"({case['run']} seed {result['seed']}) "
              f"{'stops on' if result['stopped_as_expected'] else 'does not stop on'} "
              f"assumption {case['assumption']}: {result['verdict']}")

    # Runs of the design on which each assertion fired
    tally = {message: [f"{result['run']} seed {result['seed']}" for result in results
                       if any(message in line for line in result["fired"])] for message in messages()}
    for message, runs in tally.items():
        print(f"fired in {len(runs)} runs: {message}" + (f" ({', '.join(runs)})" if runs else ""))

    with open(os.path.join(work, "summary.json"), "w") as handle:
        json.dump({"runs": results, "failing_cases": bad_results, "fired": tally}, handle, indent=1)
    passed = sum(result["verdict"] == "BENCH PASS" for result in results)
    stopped = sum(result["stopped_as_expected"] for result in bad_results)
    print(f"ASSUMPTION SIM {'FAIL' if failed else 'PASS'}: {passed} of {len(results)} runs pass "
          f"with the assumptions bound; {stopped} of {len(bad_results)} failing cases stop on their assertion")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
