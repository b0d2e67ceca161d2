#!/usr/bin/env python3
"""Run the lockstep bench once for each line of a run list, side by side, and print one line each."""
import argparse
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def read_runs(path):
    runs = []
    for number, text in enumerate(open(path), 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        name, *plusargs = text.split()
        if not plusargs or not all(argument.startswith("+") for argument in plusargs):
            sys.exit(f"FAIL lockstep_runs: {path}:{number}: not a name followed by plusargs: {text!r}")
        runs.append((name, plusargs))
    if not runs:
        sys.exit(f"FAIL lockstep_runs: {path}: no runs")
    if len({name for name, _ in runs}) != len(runs):
        sys.exit(f"FAIL lockstep_runs: {path}: a run name is used twice")
    return runs


def one(program, name, plusargs, folder, timeout):
    log = folder / f"{name}.log"
    start = time.time()
    with open(log, "w") as out:
        try:
            done = subprocess.run([program, *plusargs], stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = code == 0 and verdicts == ["BENCH PASS"]
    verdict = verdicts[-1] if verdicts else f"no verdict (exit {code})"
    return name, passed, time.time() - start, verdict, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("program")
    parser.add_argument("runs")
    parser.add_argument("folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    runs = read_runs(args.runs)
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda run: one(args.program, *run, folder, args.timeout), runs))
    for (name, plusargs), (_, passed, seconds, verdict, log) in zip(runs, results):
        print(f"{'PASS' if passed else 'FAIL'}  {name:20s} {seconds:6.1f} s  {shlex.join(plusargs)}  {log}")
        if not passed:
            print(f"      {verdict}")
    failed = sum(not passed for _, passed, _, _, _ in results)
    print(f"lockstep: {sum(seconds for _, _, seconds, _, _ in results):.1f} s of runs in {time.time() - start:.1f} s "
          f"with {args.jobs} jobs")
    print(f"lockstep: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
