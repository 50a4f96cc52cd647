#!/usr/bin/env python3
"""Ports of a block's timing models that carry arcs, by port group, one column a model."""
import argparse
import re
import sys


def stop(text):
    print(f"liberty_arcs: {text}", file=sys.stderr)
    sys.exit(1)


def port_group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def read_model(path):
    """port group -> set of arc labels of the one cell in the model"""
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    cells = re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        stop(f"{path}: {len(cells)} cells, not one")
    groups = {}
    pin = None
    related = None
    for number, line in enumerate(text.splitlines(), 1):
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            groups.setdefault(port_group(pin), set())
            continue
        found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?\s*;', line)
        if found:
            if pin is None:
                stop(f"{path}:{number}: timing_type outside a pin")
            kind = found.group(1)
            label = {"setup_rising": "setup", "hold_rising": "hold", "setup_falling": "setup (fall)",
                     "hold_falling": "hold (fall)", "rising_edge": "clock to output",
                     "falling_edge": "clock to output (fall)", "combinational": "combinational",
                     "min_pulse_width": "pulse width", "minimum_period": "period",
                     "min_clock_tree_path": "clock tree", "max_clock_tree_path": "clock tree"}.get(kind)
            if label is None:
                stop(f"{path}:{number}: timing type {kind} of no known kind")
            if related is not None and related != pin:
                label += f" ({related})"
            groups[port_group(pin)].add(label)
            related = None
    if not groups:
        stop(f"{path}: no pins")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="NAME=PATH, one a model")
    args = parser.parse_args()
    columns = []
    for item in args.models:
        if "=" not in item:
            stop(f"'{item}' is not NAME=PATH")
        name, path = item.split("=", 1)
        columns.append((name, read_model(path)))
    ports = sorted(set().union(*(groups.keys() for _, groups in columns)))
    print("port\t" + "\t".join(name for name, _ in columns))
    for port in ports:
        cells = []
        for _, groups in columns:
            arcs = groups.get(port)
            cells.append("absent" if arcs is None else ", ".join(sorted(arcs)) or "none")
        print(port + "\t" + "\t".join(cells))


if __name__ == "__main__":
    main()
