#!/usr/bin/env python3
# ==============================================================================
# rate_sweep.py
# Completions per 1,000 cycles over line offsets and B latencies
# ==============================================================================

import argparse
import concurrent.futures
import re
import subprocess
import sys

RATE = re.compile(r"^rate (\d+) CQs, line offset (\S+), B latency (\d+):((?: \d+)+) completions per 1000 cycles")
CHUNK = 16


def run_chunk(bench, slots, cqs, offset, first, last):
    command = [bench, "+test=many_cqs", "+seed=1", f"+slots={slots}", f"+sweep_cqs={cqs}",
               f"+sweep_offset={offset}", f"+sweep_from={first}", f"+sweep_to={last}", "+period_ns=1"]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    found = {}
    for line in lines:
        match = RATE.match(line)
        if match:
            found[int(match.group(3))] = [int(value) for value in match.group(4).split()]
    verdict = [line for line in lines if line.startswith("BENCH ")]
    missing = [latency for latency in range(first, last + 1) if latency not in found]
    if result.returncode != 0 or verdict != ["BENCH PASS"] or missing:
        reason = f"exit {result.returncode}, verdict {verdict[-1] if verdict else 'none'}, missing latencies {missing}"
        return None, f"{cqs} CQs offset {offset} latencies {first} to {last}: {reason}"
    return found, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--slots", type=int, required=True)
    parser.add_argument("--cqs", type=int, nargs="+", required=True)
    parser.add_argument("--offsets", type=int, nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = []
    for cqs in args.cqs:
        for offset in args.offsets:
            for first in range(1, 129, CHUNK):
                jobs.append((cqs, offset, first, first + CHUNK - 1))

    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_chunk, args.bench, args.slots, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            cqs, offset, _, _ = futures[future]
            found, error = future.result()
            if error:
                errors.append(error)
            else:
                results.setdefault((cqs, offset), {}).update(found)

    print(f"SLOTS {args.slots}: completions per 1,000 cycles in five windows after 3,000 cycles,")
    print("B latency 1 to 128, TICK and AGE at reset values, seed 1 (scripts/rate_sweep.py)")
    print(f"{'CQs':>4} {'offset':>7} {'lowest':>7} {'highest':>8} {'latencies below 1,000':>22}")
    for cqs in args.cqs:
        for offset in args.offsets:
            found = results.get((cqs, offset))
            if found is None or len(found) != 128:
                continue
            windows = [value for counts in found.values() for value in counts]
            short = [latency for latency, counts in sorted(found.items()) if min(counts) < 1000]
            name = "random" if offset < 0 else str(offset)
            print(f"{cqs:>4} {name:>7} {min(windows):>7} {max(windows):>8} {len(short):>22}")
    for error in sorted(errors):
        print(f"ERROR {error}")
    if errors:
        print(f"SWEEP FAIL: {len(errors)} of {len(jobs)} runs did not complete")
        return 1
    print(f"SWEEP DONE: {len(jobs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
