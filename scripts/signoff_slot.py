#!/usr/bin/env python3
"""Runs one command in one of a fixed number of slots, so that at most that many such commands stand at once, and
records the peak memory of its process tree and of the machine while it runs.

    signoff_slot.py --slots 3 --lock-dir DIR --memory FILE --log LOG -- COMMAND ...

Each slot is a lock file DIR/slot_N held for the command's run; a command waits until a slot is free. The memory
file gets one line: the peak of the summed proportional set size (PSS) of the command and its descendants, the peak
of the machine's memory in use (MemTotal less MemAvailable) and of its swap in use, sampled every few seconds, with
the slot, the times and the exit status. The command's output goes to LOG; its exit status is this script's."""
import argparse
import fcntl
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--slots", type=int, required=True)
parser.add_argument("--lock-dir", required=True)
parser.add_argument("--memory", required=True, help="file to write the peak memory line to")
parser.add_argument("--log", required=True, help="file for the command's output")
parser.add_argument("--interval", type=float, default=5.0, help="seconds between samples")
parser.add_argument("--label", default="", help="name of the run in the memory line")
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command or args.slots < 1:
    sys.exit("FAIL signoff_slot: give --slots of at least 1 and a command after --")

os.makedirs(args.lock_dir, exist_ok=True)
waited = time.time()
held = None
while held is None:
    for slot in range(args.slots):
        handle = open(os.path.join(args.lock_dir, f"slot_{slot}"), "w")
        try:
            fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            handle.close()
            continue
        held = (slot, handle)
        break
    if held is None:
        time.sleep(2.0)
slot, handle = held


def meminfo():
    values = {}
    with open("/proc/meminfo") as source:
        for line in source:
            key, value = line.split(":", 1)
            values[key] = int(value.split()[0])
    return (values["MemTotal"] - values["MemAvailable"]) / 1048576, (values["SwapTotal"] - values["SwapFree"]) / 1048576


def tree_pss(root):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as source:
                fields = source.read().rsplit(")", 1)[1].split()
            children.setdefault(int(fields[1]), []).append(int(entry))
        except (OSError, IndexError, ValueError):
            continue
    total, frontier = 0, [root]
    while frontier:
        pid = frontier.pop()
        frontier.extend(children.get(pid, []))
        try:
            with open(f"/proc/{pid}/smaps_rollup") as source:
                for line in source:
                    if line.startswith("Pss:"):
                        total += int(line.split()[1])
                        break
        except OSError:
            continue
    return total / 1048576


started = time.time()
with open(args.log, "w") as log:
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
    peak_tree = peak_used = peak_swap = 0.0
    while process.poll() is None:
        peak_tree = max(peak_tree, tree_pss(process.pid))
        used, swap = meminfo()
        peak_used, peak_swap = max(peak_used, used), max(peak_swap, swap)
        time.sleep(args.interval)
    status = process.returncode
ended = time.time()
with open(args.memory, "w") as out:
    out.write(f"{args.label or ' '.join(command[:3])}: peak {peak_tree:.1f} GB of its own processes (PSS), machine in use "
              f"{peak_used:.1f} GB, swap in use {peak_swap:.1f} GB, sampled every {args.interval:.0f} s; slot {slot} of "
              f"{args.slots}, waited {(started - waited) / 60:.1f} min, ran {(ended - started) / 60:.1f} min "
              f"({time.strftime('%H:%M', time.gmtime(started))} to {time.strftime('%H:%M', time.gmtime(ended))} UTC), "
              f"exit {status}\n")
handle.close()
sys.exit(status)
