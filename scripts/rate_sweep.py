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


def run_chunk(bench, slots, cqs, offset, first, last, seed):
    command = [bench, "+test=many_cqs", f"+seed={seed}", f"+slots={slots}", f"+sweep_cqs={cqs}",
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
        return None, f"{cqs} CQs offset {offset} latencies {first} to {last} seed {seed}: {reason}"
    return found, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--slots", type=int, required=True)
    parser.add_argument("--cqs", type=int, nargs="+", required=True)
    parser.add_argument("--offsets", type=int, nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--draws", type=int, default=1,
                        help="at random offsets (-1), sweeps of B latency 1 to 128, each chunk with a seed of its own")
    args = parser.parse_args()

    # In step, every chunk runs at seed 1. At random offsets each run of a
    # chunk draws the offsets again, and each chunk of each sweep has a seed
    # of its own, so that every B latency of every sweep has a draw of its own.
    jobs = []
    for cqs in args.cqs:
        for offset in args.offsets:
            sweeps = args.draws if offset < 0 else 1
            for sweep in range(sweeps):
                for chunk, first in enumerate(range(1, 129, CHUNK)):
                    seed = 1 + sweep * (128 // CHUNK) + chunk if offset < 0 else 1
                    jobs.append((cqs, offset, first, first + CHUNK - 1, seed, sweep))

    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_chunk, args.bench, args.slots, *job[:5]): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            cqs, offset, _, _, _, sweep = futures[future]
            found, error = future.result()
            if error:
                errors.append(error)
            else:
                for latency, counts in found.items():
                    results.setdefault((cqs, offset), {})[(sweep, latency)] = counts

    print(f"SLOTS {args.slots}: completions per 1,000 cycles in five windows after 3,000 cycles,")
    print("B latency 1 to 128, TICK and AGE at reset values; in step at seed 1, at random offsets")
    print("one draw of the offsets for each run, a seed for each chunk of 16 latencies (scripts/rate_sweep.py)")
    print(f"{'CQs':>4} {'offset':>7} {'runs':>6} {'lowest':>7} {'highest':>8} {'runs below 1,000':>17}")
    for cqs in args.cqs:
        for offset in args.offsets:
            found = results.get((cqs, offset))
            sweeps = args.draws if offset < 0 else 1
            if found is None or len(found) != 128 * sweeps:
                continue
            windows = [value for counts in found.values() for value in counts]
            short = [key for key, counts in found.items() if min(counts) < 1000]
            name = "random" if offset < 0 else str(offset)
            print(f"{cqs:>4} {name:>7} {len(found):>6} {min(windows):>7} {max(windows):>8} {len(short):>17}")
    for error in sorted(errors):
        print(f"ERROR {error}")
    if errors:
        print(f"SWEEP FAIL: {len(errors)} of {len(jobs)} runs did not complete")
        return 1
    print(f"SWEEP DONE: {len(jobs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
