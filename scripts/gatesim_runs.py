#!/usr/bin/env python3
"""Runs a built bench once for each run of a design description and judges every log."""

import argparse
import json
import pathlib
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("binary")
parser.add_argument("logs")
parser.add_argument("--only", action="append", help="plusargs of one run, repeatable")
parser.add_argument("--timeout", type=float, default=300.0)
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

design = json.load(open(args.design))
period_ns = design["clocks"][0]["period_ns"]
runs = args.only or design["bench"]["plusargs"]
logs = pathlib.Path(args.logs)
logs.mkdir(parents=True, exist_ok=True)


def verdict(lines):
    for line in lines:
        if line.startswith(("ERROR at", "%Error", "%Fatal", "BENCH FAIL")):
            return line
    if "BENCH PASS" not in lines:
        return "no BENCH PASS line"
    return None


def run(plusargs):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = logs / f"{name}.log"
    command = [args.binary, *plusargs.split(), f"+period_ns={period_ns}"]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            failure = None if result.returncode == 0 else f"exit code {result.returncode}"
        except subprocess.TimeoutExpired:
            failure = f"time-out after {args.timeout:.0f} s"
    seconds = time.monotonic() - start
    lines = [line.rstrip("\n") for line in open(log, errors="replace")]
    failure = failure or verdict(lines)
    return name, seconds, failure, log


# Runs in parallel, reported in the design's order
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(run, runs))

if not results:
    print("GATESIM FAIL (no runs)")
    sys.exit(1)

failed = 0
for name, seconds, failure, log in results:
    if failure:
        failed += 1
        print(f"{name:24} FAIL {seconds:6.1f} s  {failure}  ({log})")
    else:
        print(f"{name:24} PASS {seconds:6.1f} s")

if failed:
    print(f"GATESIM FAIL ({failed} of {len(results)} runs)")
    sys.exit(1)
print(f"GATESIM PASS ({len(results)} runs)")
