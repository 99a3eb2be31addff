#!/usr/bin/env python3
"""Runs a command once the machine's memory budget has room for it.

    scripts/memory_slot.py NEED_GB RECORD -- COMMAND...

The budget is the machine's memory less a reserve (MEMORY_RESERVE_GB, 5
unless set), in slots of 1 GB held as file locks in MEMORY_SLOTS
(build/memory-slots unless set), so that every make job that goes through
this script shares it. A command waits until NEED_GB slots are free, holds
them while it runs, and its peak memory (the resident sets of its whole
process tree, sampled every 2 s) and wall time go to RECORD. The exit
status is the command's.
"""
import fcntl
import os
import subprocess
import sys
import time


def total_gb():
    for line in open("/proc/meminfo"):
        if line.startswith("MemTotal:"):
            return int(line.split()[1]) / 2**20
    sys.exit("memory_slot: no MemTotal in /proc/meminfo")


def tree_rss_kb(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            fields = open(f"/proc/{entry}/stat").read().rsplit(")", 1)[1].split()
            pages = int(open(f"/proc/{entry}/statm").read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
        rss[int(entry)] = pages * os.sysconf("SC_PAGE_SIZE") // 1024
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def take_slots(folder, slots, need):
    """File handles of NEED free slots, taken under one guard lock so that two
    waiting commands never hold part of what each needs."""
    guard = open(os.path.join(folder, "guard"), "w")
    while True:
        fcntl.flock(guard, fcntl.LOCK_EX)
        held = []
        for index in range(slots):
            handle = open(os.path.join(folder, f"slot{index}"), "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                handle.close()
                continue
            held.append(handle)
            if len(held) == need:
                fcntl.flock(guard, fcntl.LOCK_UN)
                return held
        for handle in held:
            handle.close()
        fcntl.flock(guard, fcntl.LOCK_UN)
        time.sleep(10)


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--":
        sys.exit(__doc__)
    need = int(sys.argv[1])
    record = sys.argv[2]
    command = sys.argv[4:]
    reserve = float(os.environ.get("MEMORY_RESERVE_GB", "5"))
    slots = int(total_gb() - reserve)
    if need > slots:
        sys.exit(f"memory_slot: {need} GB needed, the budget is {slots} GB")
    folder = os.environ.get("MEMORY_SLOTS", "build/memory-slots")
    os.makedirs(folder, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(record)), exist_ok=True)

    asked = time.time()
    held = take_slots(folder, slots, need)
    started = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kb(process.pid))
        time.sleep(2)
    ended = time.time()
    for handle in held:
        handle.close()
    with open(record, "w") as handle:
        handle.write(f"command: {' '.join(command)}\n")
        handle.write(f"slots: {need} GB of {slots} GB\n")
        handle.write(f"waited: {started - asked:.0f} s\n")
        handle.write(f"wall: {ended - started:.0f} s\n")
        handle.write(f"peak: {peak / 2**20:.1f} GB\n")
        handle.write(f"status: {process.returncode}\n")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
