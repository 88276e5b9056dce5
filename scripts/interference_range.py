#!/usr/bin/env python3
# Interference range of the whitener

import argparse
import math
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

RESULT = re.compile(r"^interference: RESULT (.*)$", re.M)
MISMATCH = re.compile(r"MISMATCH (.*)$", re.M)

# Misses that the range counts; any other mismatch means the run did not measure the range
COUNTED = (
    re.compile(r"^STATUS shows non-positive pivots"),
    re.compile(r"^the model's non-positive pivot flags are"),
    re.compile(r"^whitened ports \d+ and \d+ correlate at"),
    re.compile(r"^whitened port \d+ is zero in every vector"),
)
MARGIN = 0.15
RATE = 0.01


def sigma_for_level(level_db):
    return math.sqrt(3000.0 ** 2 * 13.0 / 12.0 / (2.0 * 10.0 ** (level_db / 10.0)))


def run_case(template, log_folder, reuse, sources, level_db, seed):
    sigma = sigma_for_level(level_db)
    log = log_folder / f"s{sources}_l{level_db:.1f}_k{seed}.log"
    arguments = f"+test=interference +sources={sources} +sigma={sigma:.4f} +case_seed={seed}"
    command = template.replace("{args}", arguments).replace("{log}", shlex.quote(str(log)))
    text = log.read_text(errors="replace") if reuse and log.exists() else ""
    if not RESULT.search(text):
        subprocess.run(command, shell=True, check=False)
        text = log.read_text(errors="replace") if log.exists() else ""
    problem = None
    match = RESULT.search(text)
    fields = {}
    if match:
        words = match.group(1).split()
        fields = dict(zip(words[0::2], words[1::2]))
    if not match or not {"clamped", "block", "float", "verdict"} <= fields.keys():
        problem = "no result line"
    elif "BENCH PASS" not in text and "BENCH FAIL" not in text:
        problem = "no bench verdict"
    texts = MISMATCH.findall(text)
    others = [t for t in texts if not any(p.match(t) for p in COUNTED)]
    if others:
        problem = f"mismatch outside the range's misses: {others[0]}"
    block_flags = any(COUNTED[0].match(t) for t in texts)
    model_flags = any(COUNTED[1].match(t) for t in texts)
    if problem is None and block_flags != model_flags:
        problem = "the block's and the model's pivot flags differ"
    clamped = problem is None and fields["clamped"] != "0000"
    over = problem is None and (float(fields["block"]) < 0.0
                                or float(fields["block"]) > float(fields["float"]) + MARGIN)
    return dict(sources=sources, level=level_db, seed=seed, fields=fields, problem=problem,
                clamped=clamped, over=over, log=log)


def highest_within(rows, key, runs):
    best = None
    for level in sorted(rows):
        if rows[level][key] > RATE * runs:
            break
        best = level
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True,
                        help="shell command of one run, with {args} for the plusargs and {log} for the log")
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--sources", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--lowest", type=float, default=16.0)
    parser.add_argument("--highest", type=float, default=22.5)
    parser.add_argument("--step", type=float, default=0.5)
    parser.add_argument("--runs", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=14)
    parser.add_argument("--reuse", action="store_true", help="take the logs of finished runs in place of running them")
    args = parser.parse_args()
    args.logs.mkdir(parents=True, exist_ok=True)

    # List the runs, every level with case seeds 1 to RUNS
    count = int(round((args.highest - args.lowest) / args.step)) + 1
    levels = [round(args.lowest + n * args.step, 2) for n in range(count)]
    cases = [(s, level, seed) for s in args.sources for level in levels for seed in range(1, args.runs + 1)]
    print(f"interference-range: {len(cases)} runs, {len(levels)} levels from {levels[0]} to {levels[-1]} dB, "
          f"{args.runs} case seeds a level, {args.jobs} at a time", flush=True)

    # Run them and report each finished level
    start = time.time()
    results = []
    remaining = {(s, level): args.runs for s in args.sources for level in levels}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, args.command, args.logs, args.reuse, *case) for case in cases]
        for future in as_completed(futures):
            result = future.result()
            results.append(result)
            if result["problem"]:
                print(f"interference-range: {result['log']}: {result['problem']}", flush=True)
            key = (result["sources"], result["level"])
            remaining[key] -= 1
            if remaining[key] == 0:
                done = [r for r in results if (r["sources"], r["level"]) == key]
                print(f"interference-range: {key[0]} sources at {key[1]:.1f} dB: "
                      f"{sum(r['clamped'] for r in done)} clamped, {sum(r['over'] for r in done)} over "
                      f"{MARGIN}, {time.time() - start:.0f} s", flush=True)

    # Count the misses by source count and level
    table = {s: {level: dict(runs=0, clamped=0, over=0, problems=0) for level in levels} for s in args.sources}
    for r in results:
        row = table[r["sources"]][r["level"]]
        row["runs"] += 1
        row["clamped"] += r["clamped"]
        row["over"] += r["over"]
        row["problems"] += r["problem"] is not None

    # Write the table and the levels within one miss in 100
    lines = ["sources,level_db,sigma,runs,clamped,over_margin,not_measured"]
    for s in args.sources:
        for level in levels:
            row = table[s][level]
            lines.append(f"{s},{level:.1f},{sigma_for_level(level):.2f},{row['runs']},{row['clamped']},"
                         f"{row['over']},{row['problems']}")
    args.table.write_text("\n".join(lines) + "\n")
    print(f"interference-range: table in {args.table}")
    bounded = True
    for s in args.sources:
        clamp_level = highest_within(table[s], "clamped", args.runs)
        over_level = highest_within(table[s], "over", args.runs)
        if clamp_level is None or over_level is None:
            bounded = False
        print(f"interference-range: {s} sources: at most 1 in 100 runs clamps up to {clamp_level} dB, "
              f"at most 1 in 100 is over {MARGIN} up to {over_level} dB")

    # Fail when any run did not measure
    problems = sum(r["problem"] is not None for r in results)
    if problems:
        print(f"interference-range: FAIL: {problems} runs gave no usable result")
        sys.exit(1)
    if not bounded:
        print(f"interference-range: FAIL: a rate is above 1 in 100 already at {levels[0]} dB")
        sys.exit(1)
    for s in args.sources:
        if table[s][levels[-1]]["clamped"] <= RATE * args.runs or table[s][levels[-1]]["over"] <= RATE * args.runs:
            print(f"interference-range: FAIL: {s} sources stay within 1 in 100 at {levels[-1]} dB, "
                  "so the range is not bounded by the levels run")
            sys.exit(1)
    print("interference-range: done")


if __name__ == "__main__":
    main()
