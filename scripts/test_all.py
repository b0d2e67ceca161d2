#!/usr/bin/env python3
"""The project's test command: every step in order, a line each, and the closing count."""
import subprocess
import sys
import time
from pathlib import Path

STEPS = [
    ("programs, Python packages and kit", ["sh", "tools/required.sh"]),
    ("reference model self-tests", ["make", "model-test"]),
    ("sign-off lock, design, bench, mutants and coverage", ["make", "signoff-function"]),
    ("reference trace of the workload", ["make", "trace-check"]),
    ("lockstep comparison with release 1.3", ["make", "lockstep"]),
    ("flow through global placement with its checks", ["make", "flow-ci"]),
    ("early sign-off on the placed layout", ["make", "early"]),
    ("four-state check of the control outputs after reset", ["make", "xcheck"]),
    ("scan shift through every chain of the placed netlist", ["make", "scan-shift"]),
    ("wall-margin revision: trace with the margin at 0", ["make", "eco-trace-check"]),
    ("wall-margin revision: sign-off lock, design and bench", ["make", "signoff-eco-function"]),
    ("wall-margin revision: early sign-off on the synthesized netlist", ["make", "eco-early"]),
    ("133.3 MHz grade: flow through global placement with its checks", ["make", "LEVEL=ptk_133", "flow-ci"]),
    ("133.3 MHz grade: early sign-off on the placed layout", ["make", "LEVEL=ptk_133", "early"]),
    ("133.3 MHz grade, wall-margin revision: early sign-off on the synthesized netlist", ["make", "LEVEL=ptk_133", "eco-early"]),
]


def main():
    log_folder = Path("build/test")
    log_folder.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for number, (name, command) in enumerate(STEPS, 1):
        log = log_folder / f"{number}.log"
        start = time.time()
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        ok = done.returncode == 0
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name} ({seconds:.0f} s, {log})", flush=True)
        if not ok:
            print("".join(log.read_text(errors="replace").splitlines(keepends=True)[-25:]), flush=True)
            # nothing else can run without the prerequisites
            if number == 1:
                break
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
