#!/usr/bin/env python3
"""Run a command and write the peak resident memory of its whole process tree."""

import os
import subprocess
import sys
import time

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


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
    total = 0
    largest = (0, "")
    stack = [root]
    while stack:
        pid = stack.pop()
        try:
            with open(f"/proc/{pid}/statm") as handle:
                rss = int(handle.read().split()[1]) * PAGE_KB
            with open(f"/proc/{pid}/comm") as handle:
                name = handle.read().strip()
        except OSError:
            rss, name = 0, ""
        total += rss
        largest = max(largest, (rss, name))
        stack.extend(parents.get(pid, []))
    return total, largest[1]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: peak_memory.py REPORT COMMAND [ARG ...]")
    report = sys.argv[1]
    start = time.time()
    process = subprocess.Popen(sys.argv[2:])
    peak_kb = 0
    peak_at = 0.0
    peak_name = ""
    while process.poll() is None:
        rss, name = tree_rss_kb(process.pid)
        if rss > peak_kb:
            peak_kb, peak_at, peak_name = rss, time.time() - start, name
        time.sleep(1.0)
    elapsed = time.time() - start
    with open(report, "w") as handle:
        handle.write(f"peak_rss_gb {peak_kb / 1048576:.2f} at_minute {peak_at / 60:.1f} "
                     f"largest {peak_name or '-'} minutes {elapsed / 60:.1f} exit {process.returncode} command {' '.join(sys.argv[2:])}\n")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
