#!/usr/bin/env python3
"""The project's test command: every step, a line each as it ends, and the closing count."""
import subprocess
import sys
import threading
import time
from pathlib import Path

# steps of one group run in order, and the groups side by side, each in build folders of its own: the function
# sign-off, which is the longest step, the other checks of the RTL, and each level's flow with its revision; the
# prerequisites come first, alone
FIRST = ("programs, Python packages and kit", ["sh", "tools/required.sh"])
GROUPS = [
    [("sign-off lock, design, bench, mutants and coverage", ["make", "signoff-function"])],
    [("reference model self-tests", ["make", "model-test"]),
     ("reference trace of the workload", ["make", "trace-check"]),
     ("lockstep comparison with release 1.3", ["make", "lockstep"])],
    [("flow through global placement with its checks", ["make", "flow-ci"]),
     ("early sign-off on the placed layout", ["make", "early"]),
     ("four-state check of the control outputs after reset", ["make", "xcheck"]),
     ("scan shift through every chain of the placed netlist", ["make", "scan-shift"]),
     ("wall-margin revision: trace with the margin at 0", ["make", "eco-trace-check"]),
     ("wall-margin revision: sign-off lock, design and bench", ["make", "signoff-eco-function"]),
     ("wall-margin revision: early sign-off on the synthesized netlist", ["make", "eco-early"])],
    [("133.3 MHz grade: flow through global placement with its checks", ["make", "LEVEL=ptk_133", "flow-ci"]),
     ("133.3 MHz grade: early sign-off on the placed layout", ["make", "LEVEL=ptk_133", "early"]),
     ("133.3 MHz grade, wall-margin revision: early sign-off on the synthesized netlist", ["make", "LEVEL=ptk_133", "eco-early"])],
    [("compact derivative: flow through global placement with its checks", ["make", "LEVEL=ptk_compact", "flow-ci"]),
     ("compact derivative: early sign-off on the placed layout", ["make", "LEVEL=ptk_compact", "early"]),
     ("compact derivative, wall-margin revision: early sign-off on the synthesized netlist",
      ["make", "LEVEL=ptk_compact", "eco-early"])],
]
LOG_FOLDER = Path("build/test")
lock = threading.Lock()
results = []


def run(number, name, command):
    log = LOG_FOLDER / f"{number}.log"
    start = time.time()
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    ok = done.returncode == 0
    with lock:
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name} ({seconds:.0f} s, {log})", flush=True)
        if not ok:
            print("".join(log.read_text(errors="replace").splitlines(keepends=True)[-25:]), flush=True)
    return ok


def run_group(steps):
    for number, name, command in steps:
        run(number, name, command)


def main():
    LOG_FOLDER.mkdir(parents=True, exist_ok=True)
    start = time.time()
    # nothing else can run without the prerequisites
    if run(1, *FIRST):
        number = 2
        numbered = []
        for group in GROUPS:
            numbered.append([(number + index, name, command) for index, (name, command) in enumerate(group)])
            number += len(group)
        threads = [threading.Thread(target=run_group, args=(steps,)) for steps in numbered]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed in {(time.time() - start) / 60:.1f} min")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
