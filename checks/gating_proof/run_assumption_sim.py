#!/usr/bin/env python3
# ==============================================================================
# run_assumption_sim.py
# Bench runs with the assumptions of the back gating proofs bound as assertions
# ==============================================================================
#
# The unit-gate proofs of the register and tracker units take their inputs as
# the top gives them (assumptions R1, T1 and T2, assumptions_back.sv). This
# script builds the bench with those assertions bound into the design and runs
# every bench run on the given seeds. A run passes when it ends BENCH PASS and
# no assertion fired. An assertion stops the run.
#
# The failing case is the top with the register unit's command done raised by
# any waiting command request, granted or not, which breaks R1. Its config run
# must stop on the assertion of R1. If it does not, the check fails.

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

ASSUMPTIONS = os.path.join(HERE, "assumptions_back.sv")

BAD_FILE = "rtl/aswan_cqc.sv"
BAD_FROM = ".command_done      (command_done_lookup | command_done_pipeline),"
BAD_TO = ".command_done      (command_done_lookup | command_done_pipeline | command_req_valid),"
BAD_RUN = "config"
BAD_MESSAGE = "command done with no granted command waiting for it"

ASSERTION_MARK = "Assertion failed"


def bad_copy(work):
    text = open(os.path.join(ROOT, BAD_FILE)).read()
    if text.count(BAD_FROM) != 1:
        sys.exit(f"error: the command done line is not in {BAD_FILE} exactly once")
    path = os.path.join(work, os.path.basename(BAD_FILE))
    with open(path, "w") as handle:
        handle.write(text.replace(BAD_FROM, BAD_TO))
    return path


def build(folder, verilator, sources):
    os.makedirs(folder, exist_ok=True)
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


def run_bench(binary, folder, run, seed, timeout):
    log = os.path.join(folder, f"{run}_seed{seed}.log")
    command = [binary, f"+test={run}", f"+seed={seed}", "+period_ns=1"]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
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
    parser.add_argument("--verilator", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    work = os.path.abspath(args.build)
    os.makedirs(work, exist_ok=True)
    good_sources = args.rtl + args.bench + [ASSUMPTIONS]
    bad_rtl = [bad_copy(work) if path == BAD_FILE else path for path in args.rtl]
    bad_sources = bad_rtl + args.bench + [ASSUMPTIONS]

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        good = pool.submit(build, os.path.join(work, "design"), args.verilator, good_sources)
        bad = pool.submit(build, os.path.join(work, "bad"), args.verilator, bad_sources)
        good_binary, good_seconds = good.result()
        bad_binary, bad_seconds = bad.result()
    print(f"built in {good_seconds:.0f} s (design) and {bad_seconds:.0f} s (failing case)")

    cases = [(run, seed) for seed in args.seeds for run in args.runs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run_bench(good_binary, os.path.join(work, "design"),
                                                       case[0], case[1], args.timeout), cases))
        bad_result = run_bench(bad_binary, os.path.join(work, "bad"), BAD_RUN, args.seeds[0], args.timeout)

    failed = False
    for result in results:
        ok = result["verdict"] == "BENCH PASS"
        failed |= not ok
        print(f"{'pass' if ok else 'FAIL'}  {result['run']} seed {result['seed']}"
              + ("" if ok else f": {result['verdict']}"))
    bad_ok = any(BAD_MESSAGE in line for line in bad_result["fired"])
    failed |= not bad_ok
    print(f"{'pass' if bad_ok else 'FAIL'}  failing case ({BAD_RUN} seed {bad_result['seed']}) "
          f"{'stops on' if bad_ok else 'does not stop on'} assumption R1: {bad_result['verdict']}")

    with open(os.path.join(work, "summary.json"), "w") as handle:
        json.dump({"runs": results, "failing_case": bad_result}, handle, indent=1)
    passed = sum(result["verdict"] == "BENCH PASS" for result in results)
    print(f"ASSUMPTION SIM {'FAIL' if failed else 'PASS'}: {passed} of {len(results)} runs pass "
          f"with the assumptions bound; the failing case {'stops' if bad_ok else 'does not stop'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
