#!/usr/bin/env python3
"""Resident memory of the runs named by NAME.pid files in a folder, each with its descendants.

Samples go to memory.tsv in that folder until a file named stop appears; --peak NAME prints a
run's largest sample.
"""
import argparse
import os
import sys
import time


def processes():
    """pid -> (parent pid, resident kB) of every process that can be read."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/status") as status:
                parent = None
                rss = 0
                for line in status:
                    if line.startswith("PPid:"):
                        parent = int(line.split()[1])
                    elif line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
        except OSError:
            continue
        if parent is not None:
            table[int(entry)] = (parent, rss)
    return table


def tree_kb(root, table):
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            total += table[pid][1]
        stack.extend(children.get(pid, []))
    return total


def machine_used_mb():
    fields = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) // 1024


def sample(folder, interval):
    log_path = os.path.join(folder, "memory.tsv")
    while not os.path.exists(os.path.join(folder, "stop")):
        table = processes()
        stamp = time.strftime("%H:%M:%S")
        lines = [f"{stamp}\tmachine\t{machine_used_mb()}"]
        for name in sorted(os.listdir(folder)):
            if not name.endswith(".pid"):
                continue
            try:
                pid = int(open(os.path.join(folder, name)).read().split()[0])
            except (OSError, ValueError, IndexError):
                continue
            if pid in table:
                lines.append(f"{stamp}\t{name[:-4]}\t{tree_kb(pid, table) // 1024}")
        with open(log_path, "a") as log:
            log.write("\n".join(lines) + "\n")
        time.sleep(interval)


def peak(folder, name):
    best = None
    with open(os.path.join(folder, "memory.tsv")) as log:
        for number, line in enumerate(log, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[2].isdigit():
                sys.exit(f"memory_sampler: {folder}/memory.tsv:{number}: unparsed line")
            if fields[1] == name:
                best = max(best or 0, int(fields[2]))
    if best is None:
        sys.exit(f"memory_sampler: no sample of {name} in {folder}/memory.tsv")
    print(best)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--peak", metavar="NAME")
    args = parser.parse_args()
    if args.peak:
        peak(args.folder, args.peak)
    else:
        sample(args.folder, args.interval)


if __name__ == "__main__":
    main()
