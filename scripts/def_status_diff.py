#!/usr/bin/env python3
"""Differences between two DEFs of one layout: placement status words by kind of instance, and
anything else (a master, place or orientation, or a line outside the components)."""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)( \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER|UNPLACED)( \( (-?\d+) (-?\d+) \) (\S+))? ;$")


def stop(text):
    print(f"def_status_diff: {text}", file=sys.stderr)
    sys.exit(1)


def kind(master):
    if master.startswith("fakeram"):
        return "SRAM"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    return "logic"


def read(path):
    components = {}
    rest = []
    inside = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("COMPONENTS "):
            inside = True
            rest.append(line)
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            rest.append(line)
            continue
        if not inside:
            rest.append(line)
            continue
        found = COMPONENT.match(line)
        if not found:
            stop(f"{path}:{number}: unparsed component line: {line}")
        name, master, status = found.group(1), found.group(2), found.group(4)
        components[name] = (master, status, found.group(3), found.group(6), found.group(7), found.group(8))
    if not components:
        stop(f"{path}: no components")
    return components, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old, old_rest = read(args.old)
    new, new_rest = read(args.new)

    changes = collections.Counter()
    kept = collections.Counter()
    other = []
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            other.append(f"{name} only in {'the new' if name in new else 'the old'} DEF")
            continue
        before, after = old[name], new[name]
        if (before[0],) + before[2:] != (after[0],) + after[2:]:
            other.append(f"{name}: {before[0]} {before[2:]} became {after[0]} {after[2:]}")
        if before[1] != after[1]:
            changes[(kind(after[0]), before[1], after[1])] += 1
        else:
            kept[(kind(after[0]), after[1])] += 1
    rest_changes = [f"{a!r} became {b!r}" for a, b in zip(old_rest, new_rest) if a != b]
    if len(old_rest) != len(new_rest):
        rest_changes.append(f"{len(old_rest)} lines outside the components became {len(new_rest)}")

    for (what, before, after), count in sorted(changes.items()):
        print(f"status {before} -> {after}: {count} {what}")
    for (what, status), count in sorted(kept.items()):
        print(f"status kept {status}: {count} {what}")
    print(f"other differences in the components: {len(other)}")
    for line in other[:20]:
        print(f"    {line}")
    print(f"lines that differ outside the components: {len(rest_changes)}")
    for line in rest_changes[:10]:
        print(f"    {line[:200]}")


if __name__ == "__main__":
    main()
