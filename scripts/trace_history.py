#!/usr/bin/env python3
"""Workload traces of earlier RTL trees, compared pair by pair across the commits that changed rtl/."""
import argparse
import hashlib
import re
import shlex
import subprocess
import sys
from pathlib import Path

TRACE_SCRIPT = Path(__file__).resolve().parent / "trace.py"
SLOTS_LINE = re.compile(r"^(\s*parameter int NUM_SLOTS = )\d+$", re.MULTILINE)


def git(repository, *arguments):
    return subprocess.run(["git", "-C", str(repository), *arguments], check=True, capture_output=True, text=True).stdout.strip()


def short_name(repository, commit):
    return git(repository, "rev-parse", "--short=7", f"{commit}^{{commit}}")


def extract(repository, commit, paths, folder):
    folder.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "-C", str(repository), "archive", commit, *paths], check=True, capture_output=True)
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, check=True)


def read_pairs(path):
    pairs = []
    for number, text in enumerate(open(path), 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3 or fields[2] not in ("restructuring", "fix"):
            sys.exit(f"{path}:{number}: expected 'BEFORE AFTER restructuring|fix', got {text!r}")
        pairs.append(tuple(fields))
    if not pairs:
        sys.exit(f"{path}: no commit pairs")
    return pairs


def prepare_bench(repository, commit, work):
    folder = work / f"bench-{commit}"
    if not (folder / "tb" / "ptk_tb.sv").exists():
        extract(repository, commit, ["tb", "tests/cases"], folder)
    return folder


# the RTL of one commit with NUM_SLOTS set as at the freeze, built against the given bench
def build_tree(repository, commit, slots, bench, build, models, work):
    folder = work / f"{commit}-slots{slots}-bench-{bench.name[6:]}"
    rtl = folder / "rtl"
    if not rtl.exists():
        extract(repository, commit, ["rtl"], folder)
        top = rtl / "ptk.sv"
        text, count = SLOTS_LINE.subn(rf"\g<1>{slots}", top.read_text())
        if count != 1:
            raise RuntimeError(f"{commit}: rtl/ptk.sv has {count} NUM_SLOTS parameter lines, expected 1")
        top.write_text(text)

    sources = [bench / "tb" / "models" / "sg13g2_slgcp_1.sv", *sorted(rtl.glob("*.sv")), bench / "tb" / "ptk_tb.sv"]
    digest = hashlib.sha256(build.encode())
    for source in [*models, *sources]:
        digest.update(Path(source).read_bytes())
    stamp = folder / "build.stamp"
    program = folder / "obj" / "Vptk_tb"
    if program.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return program

    with open(folder / "build.log", "w") as log:
        done = subprocess.run([*shlex.split(build), str(folder / "obj"), *models, *map(str, sources)], stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not program.exists():
        raise RuntimeError(f"{commit}: testbench build failed, see {folder / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return program


def run_trace(commit, program, bench, plusargs, shift):
    folder = program.parent.parent
    test = re.search(r"\+test=(\w+)", plusargs)
    name = test[1] if test else "run"
    log = folder / f"{name}.log"
    with open(log, "w") as out:
        subprocess.run([str(program), *shlex.split(plusargs)], cwd=bench, stdout=out, stderr=subprocess.STDOUT, timeout=1200)
    trace = folder / f"{name}.txt"
    written = subprocess.run([sys.executable, str(TRACE_SCRIPT), "write", str(log), str(trace), "--commit", commit], capture_output=True, text=True)
    if written.returncode != 0:
        raise RuntimeError(f"{commit}: no trace ({(written.stdout + written.stderr).strip()})")
    if not shift:
        return trace

    # bad input for the check itself: every transfer of this tree moved by a fixed number of cycles
    shifted = folder / f"{name}_shifted.txt"
    lines = []
    for text in trace.read_text().splitlines():
        if text and not text.startswith("#"):
            cycle, rest = text.split(" ", 1)
            text = f"{int(cycle) + shift} {rest}"
        lines.append(text)
    shifted.write_text("\n".join(lines) + "\n")
    return shifted


def compare(before, after):
    done = subprocess.run([sys.executable, str(TRACE_SCRIPT), "compare", str(before), str(after)], capture_output=True, text=True)
    message = (done.stdout + done.stderr).strip()
    if done.returncode not in (0, 1) or not message.startswith("TRACE "):
        raise RuntimeError(f"trace comparison did not finish: {message}")
    return done.returncode == 0, message


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", help="file of 'BEFORE AFTER restructuring|fix' lines")
    parser.add_argument("--bench", required=True, help="commit whose tb/ and workload case every tree runs")
    parser.add_argument("--slots", type=int, required=True)
    parser.add_argument("--build", required=True, help="bench build command, ending in the option that takes the build folder")
    parser.add_argument("--models", default="", help="memory models compiled with every tree")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", help="committed trace that every tree must also give")
    parser.add_argument("--shift", metavar="COMMIT:CYCLES", help="move one tree's transfers, to see the check fail")
    args = parser.parse_args()

    repository = Path(git(".", "rev-parse", "--show-toplevel"))
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = args.models.split()
    pairs = read_pairs(args.pairs)
    bench = prepare_bench(repository, short_name(repository, args.bench), work)

    shifted_commit, shift = None, 0
    if args.shift:
        commit, cycles = args.shift.split(":")
        shifted_commit, shift = short_name(repository, commit), int(cycles)

    traces = {}
    failures = 0
    for before, after, kind in pairs:
        try:
            names = [short_name(repository, commit) for commit in (before, after)]
            for name in names:
                if name not in traces:
                    program = build_tree(repository, name, args.slots, bench, args.build, models, work)
                    traces[name] = run_trace(name, program, bench, args.plusargs, shift if name == shifted_commit else 0)
            matched, message = compare(traces[names[0]], traces[names[1]])
        except (RuntimeError, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  {before} -> {after} ({kind}): not compared, {error}")
            failures += 1
            continue
        if kind == "restructuring" and not matched:
            verdict = "FAIL"
            failures += 1
        elif kind == "restructuring":
            verdict = "PASS"
        else:
            verdict = "NOTE"
        print(f"{verdict}  {before} -> {after} ({kind}): {message}")

    # every tree that ran must also give the committed trace
    if args.reference:
        for commit, trace in traces.items():
            matched, message = compare(args.reference, trace)
            print(f"{'PASS' if matched else 'FAIL'}  {commit} against {args.reference}: {message}")
            failures += not matched

    print(f"trace history: {len(pairs)} pairs, {failures} failed, NUM_SLOTS {args.slots}, bench and case of {bench.name[6:]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
