#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path


def tree_rss(root):
    # resident memory of a process and all its descendants, in kB
    children = {}
    rss = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            status = (entry / "status").read_text()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry.name))
        for line in status.splitlines():
            if line.startswith("VmRSS:"):
                rss[int(entry.name)] = int(line.split()[1])
    total = 0
    waiting = [root]
    while waiting:
        pid = waiting.pop()
        total += rss.get(pid, 0)
        waiting.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file for the peak, the length and the status")
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("peak_memory: no command")

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss(process.pid))
        time.sleep(arguments.interval)
    length = time.time() - start
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(
        f"peak_rss_mb {peak / 1024:.0f}\nlength_s {length:.0f}\nstatus {process.returncode}\n"
        f"command {' '.join(command)}\n")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
