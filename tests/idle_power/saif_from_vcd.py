#!/usr/bin/env python3
"""Pin activity of a flat netlist as SAIF, from a VCD of its nets."""

import argparse
import re
import sys

INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
HEADER = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;", re.S | re.M)
DECLARATION = ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")


def fail(message):
    sys.exit(f"saif_from_vcd: {message}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def read_netlist(path, top):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    header = next((match for match in HEADER.finditer(text) if match.group(1) == top), None)
    if header is None:
        fail(f"{path}: no module {top}")
    body = text[header.end():text.index("endmodule", header.end())]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATION:
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        cell, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = []
        for pin, net in PIN.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                pins.extend((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            elif net:
                pins.append((pin, net_name(net)))
        instances.append((name, pins))
    if not instances:
        fail(f"{path}: no cell instances found")
    ports = {port.strip() for port in header.group(2).split(",")}
    return ports, instances


def read_vcd(path, scope):
    """Duration at 0, at 1 and unknown, and toggles, for every bit in scope."""
    codes = {}
    path_now = []
    want = scope.split(".")
    timescale_ps = None
    with open(path) as vcd:
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            fail(f"{path}: no $enddefinitions, the file is cut short")
        tokens = " ".join(header).split()
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "$timescale":
                unit = "".join(tokens[index + 1:tokens.index("$end", index)])
                number = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", unit)
                if not number:
                    fail(f"{path}: timescale '{unit}' not understood")
                scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[number.group(2)]
                timescale_ps = int(number.group(1)) * scale
            elif token == "$scope":
                path_now.append(tokens[index + 2])
            elif token == "$upscope":
                path_now.pop()
            elif token == "$var" and path_now == want:
                width = int(tokens[index + 2])
                code = tokens[index + 3]
                name = tokens[index + 4]
                rest = tokens[index + 5]
                if name.startswith("\\"):
                    name = name[1:]
                bits = []
                if width == 1:
                    select = re.fullmatch(r"\[(\d+)\]", rest)
                    bits.append(f"{name}[{select.group(1)}]" if select else name)
                else:
                    select = re.fullmatch(r"\[(\d+):(\d+)\]", rest)
                    if not select:
                        fail(f"{path}: vector {name} has no range")
                    msb, lsb = int(select.group(1)), int(select.group(2))
                    step = -1 if msb >= lsb else 1
                    bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                codes.setdefault(code, []).append(bits)
            index += 1
        if timescale_ps is None:
            fail(f"{path}: no timescale")
        if not codes:
            fail(f"{path}: no signals under scope {scope}")

        # per code: value, time of the last change, durations and toggles per bit
        width_of = {code: len(lists[0]) for code, lists in codes.items()}
        value = {code: "x" * width for code, width in width_of.items()}
        since = {code: 0 for code in codes}
        zero = {code: [0] * width for code, width in width_of.items()}
        one = {code: [0] * width for code, width in width_of.items()}
        toggles = {code: [0] * width for code, width in width_of.items()}
        start = None
        now = 0

        def settle(code, new):
            old = value[code]
            elapsed = now - since[code]
            zeros = zero[code]
            ones = one[code]
            counts = toggles[code]
            for bit, (before, after) in enumerate(zip(old, new)):
                if before == "0":
                    zeros[bit] += elapsed
                elif before == "1":
                    ones[bit] += elapsed
                if before != after and before in "01" and after in "01":
                    counts[bit] += 1
            value[code] = new
            since[code] = now

        # Scalars, nearly every change, take a shorter path.
        scalar = {code for code, width in width_of.items() if width == 1}
        known = {"0": "0", "1": "1", "x": "x", "X": "x", "z": "x", "Z": "x"}
        for line in vcd:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if start is None:
                    start = now
                    since = {code: now for code in codes}
                continue
            if head in known:
                code = line[1:].rstrip()
                if code not in scalar:
                    continue
                new = known[head]
                old = value[code]
                if old == new:
                    continue
                elapsed = now - since[code]
                if old == "0":
                    zero[code][0] += elapsed
                elif old == "1":
                    one[code][0] += elapsed
                if old != "x" and new != "x":
                    toggles[code][0] += 1
                value[code] = new
                since[code] = now
            elif head in "bB":
                bits, code = line[1:].split()
                if code not in width_of:
                    continue
                bits = bits.lower().replace("z", "x")
                width = width_of[code]
                fill = "x" if bits[0] == "x" else "0"
                settle(code, bits.rjust(width, fill)[-width:])
        if start is None:
            fail(f"{path}: no value changes")
        for code in codes:
            settle(code, value[code])

    duration = now - start
    if duration <= 0:
        fail(f"{path}: the dump covers no time")
    activity = {}
    for code, lists in codes.items():
        for bits in lists:
            for position, name in enumerate(bits):
                activity[name] = (zero[code][position], one[code][position], toggles[code][position])
    return activity, duration, timescale_ps


# The power tool takes '.' and '$' in SAIF names as they are, and brackets only escaped.
def escape(name):
    return re.sub(r"([\[\]()])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="the netlist's instance in the VCD, such as idle_tb.dut")
    parser.add_argument("--top", default="fornax_lnk")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist, args.top)
    activity, duration, timescale_ps = read_vcd(args.vcd, args.scope)

    def entry(name, net):
        if net in ("1'b0", "1'h0"):
            times = (duration, 0, 0)
        elif net in ("1'b1", "1'h1"):
            times = (0, duration, 0)
        elif net in activity:
            times = activity[net]
        else:
            return None
        t0, t1, toggles = times
        return f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {duration - t0 - t1}) (TC {toggles}))"

    pins = 0
    annotated = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{args.top}")',
             '(PROGRAM_NAME "saif_from_vcd.py")', "(DIVIDER / )", f"(TIMESCALE {int(timescale_ps)} ps)",
             f"(DURATION {duration})"]
    scopes = args.scope.split(".")
    for scope in scopes:
        lines.append(f"(INSTANCE {escape(scope)}")
    lines.append("(NET")
    for name in sorted(name for name in activity if name.split("[")[0] in ports):
        lines.append(entry(name, name))
    lines.append(")")

    # The VCD holds nets and the power tool annotates cell pins, so each pin takes its net's activity.
    for name, connections in instances:
        rows = []
        for pin, net in connections:
            pins += 1
            text = entry(pin, net)
            if text:
                annotated += 1
                rows.append(text)
        if rows:
            lines.append(f"(INSTANCE {escape(name)}")
            lines.append("(NET")
            lines.extend(rows)
            lines.append(")")
            lines.append(")")
    lines.extend(")" * len(scopes))
    lines.append(")")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    share = 100.0 * annotated / pins if pins else 0.0
    print(f"saif_from_vcd: {annotated} of {pins} cell pins annotated ({share:.1f}%), "
          f"window {duration * timescale_ps / 1000.0:.1f} ns")


if __name__ == "__main__":
    main()
