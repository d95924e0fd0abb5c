#!/usr/bin/env python3
"""Run the directed tests of the bench, expecting each to pass, or each to fail once."""
import argparse
import collections
import pathlib
import subprocess
import sys


# a failure must come from a check of the bench, not from a crash or a time-out
def run_one(bench, args, log, timeout):
    try:
        with open(log, "w") as out:
            status = subprocess.run([bench] + args, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "timeout", "time-out after %d s" % timeout
    lines = [line for line in pathlib.Path(log).read_text(errors="replace").splitlines()
             if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    text = "\n".join(lines)
    first_check = next((line for line in lines if "check failed" in line), "")
    if status == 0 and last == "BENCH PASS" and "BENCH FAIL" not in text and "%Error" not in text:
        return "pass", last
    if first_check and last.startswith("BENCH FAIL"):
        return "fail", first_check
    return "crash", "exit %d, last line %r" % (status, last)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--runs", required=True, help="file of runs: name, then plusargs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = [line.split() for line in pathlib.Path(options.runs).read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("#")]
    if not runs:
        print("FAIL bench-directed: no runs in %s" % options.runs)
        return 1
    results = collections.OrderedDict()
    bad = 0
    for fields in runs:
        name, args = fields[0], fields[1:]
        label = ",".join([name] + [a.lstrip("+") for a in args])
        log = out / (label + ".log")
        verdict, detail = run_one(options.bench, ["+test=" + name] + args + ["+period_ns=" + options.period],
                                  log, options.timeout)
        results.setdefault(name, []).append(verdict)
        print("%-5s %s  %s" % (verdict.upper(), label, detail if verdict != "pass" else ""))
        if options.expect == "pass" and verdict != "pass":
            bad += 1
        if verdict in ("crash", "timeout") and options.expect == "fail":
            bad += 1
    if options.expect == "fail":
        for name, verdicts in results.items():
            if "fail" not in verdicts:
                print("FAIL bench-directed: %s passed every run on an RTL where it must fail" % name)
                bad += 1
        summary = "%d tests, each failing in at least one run" % len(results)
    else:
        summary = "%d runs of %d tests passed" % (len(runs), len(results))
    if bad:
        print("FAIL bench-directed (%s): %d faults" % (options.expect, bad))
        return 1
    print("PASS bench-directed (%s): %s" % (options.expect, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
