#!/usr/bin/env python3
"""Run every bench run of design.json on a built bench, side by side, and print one line each."""
import argparse
import json
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def one(program, plusargs, period, folder):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = folder / f"{name}.log"
    start = time.time()
    with open(log, "w") as out:
        done = subprocess.run([program, *shlex.split(plusargs), f"+period_ns={period}"], stdout=out, stderr=subprocess.STDOUT, timeout=600)
    lines = [line.strip() for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    passed = done.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    return name, passed, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("program")
    parser.add_argument("folder")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    design = json.load(open("design.json"))
    period = design["clocks"][0]["period_ns"]
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda plusargs: one(args.program, plusargs, period, folder), design["bench"]["plusargs"]))
    for name, passed, seconds, log in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {seconds:6.1f} s  {log}")
    failed = sum(not passed for _, passed, _, _ in results)
    print(f"bench: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
