#!/usr/bin/env python3
"""Runs the testbench on the RTL and on a copy with the background mutant, with a probe on bank 1, and compares."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ORIGINAL = "assign hold = write_here & (read_here | held_valid);"
CHANGED = "assign hold = write_here & ((bank == 1) ? 1'b1 : (read_here | held_valid));"
RUNS = ["workload", "registration", "labels", "crossing", "malformed", "overflow", "stall", "backpressure",
        "core_reset", "fabric_reset", "history"]


def plan(cases):
    runs = [(name, f"+test={name}") for name in RUNS]
    for delay in (0, 1, 2, 3):
        for phase in ("1.0", "7.5"):
            runs.append((f"core_reset_aim_{delay}_{phase}", f"+test=aim +aim_kind=core +aim_delay={delay} +aim_phase={phase}"))
    for skip in range(7):
        for delay in (12, 13):
            runs.append((f"restart_aim_{skip}_{delay}", f"+test=aim +aim_kind=restart +aim_delay={delay} +aim_skip={skip}"))
    for case in ("swing", "swing_gaps", "swing_abort"):
        runs.append((case, f"+test=case +case={case} +cases={cases}"))
    runs.append(("swing_back_to_back", f"+test=case +case=swing +back_to_back +cases={cases}"))
    return runs


def build(variant, folder, command, models):
    source = folder / variant
    source.mkdir(parents=True, exist_ok=True)
    for path in sorted(Path("rtl").glob("*.sv")):
        text = path.read_text()
        if variant == "changed" and path.name == "ptk_background.sv":
            if ORIGINAL not in text:
                sys.exit("the hold line of ptk_background.sv was not found")
            text = text.replace(ORIGINAL, CHANGED)
        (source / path.name).write_text(text)
    files = models + ["tb/models/sg13g2_slgcp_1.sv"] + [str(p) for p in sorted(source.glob("ptk*.sv"))]
    files += [str(folder / "ptk_tb.sv"), "tests/survivors/background_probe.sv"]
    log = source / "build.log"
    with open(log, "w") as out:
        done = subprocess.run(shlex.split(command) + ["--top-module", "ptk_tb", "-Mdir", str(source / "obj"), "-o", "Vptk_tb"] + files,
                              stdout=out, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"build of {variant} failed, see {log}")
    return source / "obj" / "Vptk_tb"


def one(program, folder, name, plusargs):
    log = folder / f"{name}.log"
    probe = folder / f"{name}.probe"
    with open(log, "w") as out:
        subprocess.run([str(program), *shlex.split(plusargs), "+period_ns=8.5", f"+probe={probe}"], stdout=out, stderr=subprocess.STDOUT, timeout=900)
    text = log.read_text()
    figures = re.search(r"^PROBE (.*)$", text, re.M)
    reads = [line for line in probe.read_text().splitlines() if line.startswith("R ")]
    return ("BENCH PASS" in text and "BENCH FAIL" not in text), figures.group(1) if figures else "no probe line", reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--build", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    folder = Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    subprocess.run(["patch", "-s", "-o", str(folder / "ptk_tb.sv"), "tb/ptk_tb.sv", "tests/survivors/background_aim.patch"], check=True)
    cases = folder / "cases"
    if cases.exists():
        shutil.rmtree(cases)
    subprocess.run([sys.executable, "tests/survivors/background_cases.py", str(cases)], check=True, stdout=subprocess.DEVNULL)
    programs = {variant: build(variant, folder, args.build, shlex.split(args.models)) for variant in ("original", "changed")}
    runs = plan(cases)
    jobs = [(variant, name, plusargs) for name, plusargs in runs for variant in programs]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: one(programs[job[0]], folder / job[0], job[1], job[2]), jobs))
    outcome = {(job[0], job[1]): result for job, result in zip(jobs, results)}
    differ = 0
    for name, _ in runs:
        original, changed = outcome[("original", name)], outcome[("changed", name)]
        same = original[2] == changed[2]
        differ += not same
        print(f"{name:24s} original {'pass' if original[0] else 'FAIL'}  changed {'pass' if changed[0] else 'FAIL'}  "
              f"bank-1 reads {'equal' if same else 'DIFFER'} ({len(original[2])})  {original[1]}")
    print(f"background runs: {len(runs)} runs, reads differ in {differ}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
