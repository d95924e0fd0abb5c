#!/usr/bin/env python3
"""Sweep of the crossing flush phases over core reset pulse timing (run record "Crossing flush after core reset pulses in rate B").

Runs +test=flush_core_resets and +test=flush_core_resets_dp once per seed; each seed draws the starter of the
flush, the point of the handshake, the offset, both pulse widths, the gap, the lead time and an optional stop of
the follower's PHY clock. A run passes as in `make bench`: clean exit, no failure line, last line BENCH PASS.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

PARAMS = re.compile(r"^flush phase: .*?seed (\d+): (.*)$", re.M)
STALE = re.compile(r"flush: (lane|interleave) buffer leader completes .*STALE")
EARLY = re.compile(r"request high for ([12]) core edges")
SUMMARY = re.compile(r"^flush: (lane|interleave) buffer .*\((\d+) stale, fewest request edges (\d+)\)", re.M)
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")


def run(bench, out, period, test, seed):
    log = os.path.join(out, f"{test}_seed{seed}.log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([bench, f"+test={test}", f"+seed={seed}", f"+period_ns={period}"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=60).returncode
        except subprocess.TimeoutExpired:
            status = -1
    seconds = time.time() - start
    text = open(log, errors="replace").read()
    own = [line for line in text.splitlines() if not line.startswith("- ")]
    last = own[-1] if own else ""
    passed = status == 0 and last == "BENCH PASS" and not FAILURE.search(text)
    params = PARAMS.search(text)
    stale = {m.group(1): int(m.group(2)) for m in SUMMARY.finditer(text)}
    fewest = {m.group(1): int(m.group(3)) for m in SUMMARY.finditer(text)}
    checks = [line for line in own if "check failed" in line][:3]
    return dict(test=test, seed=seed, passed=passed, seconds=seconds, log=log,
                params=params.group(2).strip() if params else "?",
                stale_lane=stale.get("lane", 0), stale_interleave=stale.get("interleave", 0),
                fewest_lane=fewest.get("lane", -1), fewest_interleave=fewest.get("interleave", -1),
                checks=checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", default="0.88889")
    parser.add_argument("--seeds", type=int, default=150)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    tasks = [(test, seed) for test in ("flush_core_resets", "flush_core_resets_dp")
             for seed in range(args.first, args.first + args.seeds)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda t: run(args.bench, args.out, args.period, *t), tasks))

    table = os.path.join(args.out, "sweep.tsv")
    with open(table, "w") as handle:
        handle.write("test\tseed\tresult\tseconds\tstale_lane\tstale_interleave\tfewest_lane\tfewest_interleave\tparameters\tfirst_failure\n")
        for r in results:
            handle.write(f"{r['test']}\t{r['seed']}\t{'PASS' if r['passed'] else 'FAIL'}\t{r['seconds']:.2f}\t"
                         f"{r['stale_lane']}\t{r['stale_interleave']}\t{r['fewest_lane']}\t{r['fewest_interleave']}\t"
                         f"{r['params']}\t{r['checks'][0] if r['checks'] else ''}\n")

    failed = [r for r in results if not r["passed"]]
    for test in ("flush_core_resets", "flush_core_resets_dp"):
        mine = [r for r in results if r["test"] == test]
        stale = sum(1 for r in mine if r["stale_lane"] or r["stale_interleave"])
        print(f"{test}: {len(mine)} variants, {sum(1 for r in mine if not r['passed'])} failed, "
              f"{stale} with a stale-acknowledge completion, slowest {max(r['seconds'] for r in mine):.2f} s")
    for r in failed:
        print(f"FAIL {r['test']} seed {r['seed']}: {r['params']}")
        for line in r["checks"]:
            print(f"    {line}")
    print(f"{len(results)} variants, {len(failed)} failed; table in {table}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
