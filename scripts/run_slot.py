#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_slot.py
# Runs a command in one of a few memory slots
# -----------------------------------------------------------------------------

import argparse
import fcntl
import os
import subprocess
import sys
import time


def children_of():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def tree_rss_kb(root):
    parents = children_of()
    pending = [root]
    total = 0
    while pending:
        pid = pending.pop()
        pending.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
                        break
        except OSError:
            continue
    return total


def take_slot(folder, slots, name):
    os.makedirs(folder, exist_ok=True)
    waited = False
    while True:
        for number in range(slots):
            handle = open(os.path.join(folder, f"slot{number}.lock"), "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                handle.close()
                continue
            return handle, number
        if not waited:
            print(f"run_slot: {name} waits for one of {slots} slots", flush=True)
            waited = True
        time.sleep(5)


def main():
    parser = argparse.ArgumentParser(description="Run a command once one of a few slots is free, "
                                                 "and report the peak memory of its process tree.")
    parser.add_argument("--slots", type=int, required=True)
    parser.add_argument("--folder", required=True, help="folder of the slots' lock files")
    parser.add_argument("--name", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if arguments.slots < 1 or not command:
        print("run_slot: FAIL need at least one slot and a command")
        return 2

    handle, number = take_slot(arguments.folder, arguments.slots, arguments.name)
    start = time.time()
    print(f"run_slot: {arguments.name} runs in slot {number} of {arguments.slots}", flush=True)
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kb(process.pid))
        time.sleep(arguments.interval)
    handle.close()
    print(f"run_slot: {arguments.name} exit status {process.returncode}, "
          f"{(time.time() - start) / 60:.1f} min, peak memory {peak / 1048576:.1f} GB", flush=True)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
