#!/usr/bin/env python3
"""Run one step of the release build with its log, its wall time and the peak memory of its process tree."""

import argparse
import fcntl
import os
import resource
import signal
import subprocess
import sys
import time
from datetime import datetime, timezone


def children_map():
    tree = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        tree.setdefault(int(fields[1]), []).append(int(entry))
    return tree


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kib(root):
    tree = children_map()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += resident_kib(pid)
        stack.extend(tree.get(pid, []))
    return total


def take_slot(pool, slots, name, priority, interval):
    """Wait for a free slot of the pool; a waiting step of higher priority goes first."""
    waiting = os.path.join(pool, "waiting")
    os.makedirs(waiting, exist_ok=True)
    mark = os.path.join(waiting, name)
    with open(mark, "w") as out:
        out.write(str(priority))
    try:
        while True:
            ahead = False
            for other in os.listdir(waiting):
                try:
                    with open(os.path.join(waiting, other)) as text:
                        if other != name and int(text.read() or 0) > priority:
                            ahead = True
                except (OSError, ValueError):
                    pass
            if not ahead:
                for slot in range(slots):
                    handle = open(os.path.join(pool, f"slot{slot}.lock"), "w")
                    try:
                        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                        return handle
                    except OSError:
                        handle.close()
            time.sleep(interval)
    finally:
        os.remove(mark)


def available_gib():
    with open("/proc/meminfo") as info:
        for line in info:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1048576
    return 0.0


def stamp():
    return datetime.now(timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", required=True, help="folder of the step logs")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("--pool", help="folder of a pool of slots that the step must hold while it runs")
    parser.add_argument("--slots", type=int, default=1)
    parser.add_argument("--priority", type=int, default=0)
    parser.add_argument("--memory", type=float, default=0, help="GiB that must be free before the step starts")
    if "--" not in sys.argv:
        parser.error("give the command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command")

    os.makedirs(args.dir, exist_ok=True)
    log_path = os.path.join(args.dir, f"{args.name}.log")
    queued = time.monotonic()
    slot = take_slot(args.pool, args.slots, args.name, args.priority, 10) if args.pool else None
    while available_gib() < args.memory:
        time.sleep(10)
    waited = time.monotonic() - queued
    started = stamp()
    start = time.monotonic()
    # A shell that runs this as its last command execs it, and the CPU time of the shell's earlier children
    # comes along, so only the increase counts.
    before = resource.getrusage(resource.RUSAGE_CHILDREN)
    peak = 0

    # The step's own process group, so that a stop ends its whole tree.
    with open(log_path, "w") as log:
        log.write(f"# {started} UTC: {' '.join(command)}\n")
        log.flush()
        # A step's make runs on its own: no keep-going and no job slots of the release build's make
        environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS")}
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True,
                                   env=environment)

        def stop(signum, frame):
            os.killpg(process.pid, signal.SIGTERM)

        signal.signal(signal.SIGTERM, stop)
        signal.signal(signal.SIGINT, stop)
        while process.poll() is None:
            peak = max(peak, tree_kib(process.pid))
            time.sleep(args.interval)
        status = process.returncode

    wall = time.monotonic() - start
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    cpu = usage.ru_utime + usage.ru_stime - before.ru_utime - before.ru_stime
    if slot:
        slot.close()
    verdict = "PASS" if status == 0 else "FAIL"
    line = (f"{verdict}\t{args.name}\t{started}\t{stamp()}\t{wall:.0f}\t{peak / 1048576:.1f}\t{cpu:.0f}"
            f"\t{waited:.0f}\t{status}")
    with open(os.path.join(args.dir, f"{args.name}.step"), "w") as out:
        out.write(line + "\n")
    print(f"{verdict}  {args.name}: {wall / 60:.1f} min, peak {peak / 1048576:.1f} GiB, {cpu / max(wall, 1):.1f} cores,"
          f" exit {status}"
          + ("" if status == 0 else f", see {log_path}"), flush=True)
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
