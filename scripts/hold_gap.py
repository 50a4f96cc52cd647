#!/usr/bin/env python3
"""Flow-to-sign-off hold gap of a routed layout, endpoint by endpoint (flow minus sign-off, ps).

The flow's readings come from make eco-hold-points, sign-off's from a run's timing tables.
"""
import argparse
import statistics
import sys

FLOW_CORNER = {"FF": "fast", "SS": "slow"}
# Line kinds of sign-off's timing table that carry no endpoint slack
OTHER_KINDS = {"sdc", "call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
               "reference", "register", "sink", "width", "worst"}
HOLD_KINDS = {"hold", "output hold", "removal"}


def stop(text):
    print(f"hold_gap: {text}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_flow(path):
    """corner -> endpoint -> (slack ps, startpoint), and the flow's own bound."""
    table = {"fast": {}, "slow": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["corner", "endpoint", "startpoint", "slack_ps"]:
        stop(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in table:
            stop(f"{path}:{number}: unparsed line: {line}")
        try:
            slack = float(fields[3])
        except ValueError:
            stop(f"{path}:{number}: unparsed slack: {line}")
        table[fields[0]][clean(fields[1])] = (slack, clean(fields[2]))
    return table


def read_flow_bound(log_path):
    try:
        text = open(log_path).read()
    except OSError as error:
        stop(f"cannot read {log_path}: {error}")
    bounds = set()
    for line in text.splitlines():
        if line.startswith("hold points:"):
            bounds.add(float(line.rsplit("under", 1)[1].split()[0]))
    if len(bounds) != 1:
        stop(f"{log_path}: no single 'hold points:' bound")
    return bounds.pop()


def read_signoff(path):
    """endpoint -> (slack ps, startpoint) of every hold check of one mode and corner."""
    table = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] in OTHER_KINDS:
            continue
        if fields[0] != "slack" or len(fields) != 7 or fields[1] not in {"min", "max"}:
            stop(f"{path}:{number}: unparsed line: {line[:120]}")
        if fields[1] == "max":
            continue
        if fields[2] not in HOLD_KINDS:
            stop(f"{path}:{number}: hold line of unknown kind '{fields[2]}'")
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            stop(f"{path}:{number}: unparsed slack: {line[:120]}")
        endpoint = clean(fields[5])
        if endpoint in table:
            slack = min(slack, table[endpoint][0])
        table[endpoint] = (slack, clean(fields[6]))
    if not ended:
        stop(f"{path}: the report does not end")
    if not table:
        stop(f"{path}: no hold slack")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="the layout's name in the table")
    parser.add_argument("--flow", required=True, help="flow's hold points with its own extraction (TSV)")
    parser.add_argument("--flow-signoff-spef", help="flow's hold points with sign-off's extraction (TSV)")
    parser.add_argument("--signoff", required=True, help="a sign-off run's --out folder")
    parser.add_argument("--bound", type=float, default=25.0, help="endpoints under this slack in ps")
    parser.add_argument("--worst", type=int, default=3, help="largest gaps listed per mode and corner")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    flow_bound = read_flow_bound(args.flow.rsplit(".", 1)[0] + ".log")
    split = read_flow(args.flow_signoff_spef) if args.flow_signoff_spef else None
    split_bound = read_flow_bound(args.flow_signoff_spef.rsplit(".", 1)[0] + ".log") if split else None

    worst_gap = None
    for mode in ("func", "shift"):
        for corner in ("FF", "SS"):
            signoff = read_signoff(f"{args.signoff}/timing/{mode}/{corner}/sta.tsv")
            own = flow[FLOW_CORNER[corner]]
            other = split[FLOW_CORNER[corner]] if split else None
            chosen = sorted(e for e in set(signoff) | set(own)
                            if signoff.get(e, (1e9,))[0] < args.bound or own.get(e, (1e9,))[0] < args.bound)
            rows = []
            lower_bounds = 0
            for endpoint in chosen:
                if endpoint not in signoff:
                    stop(f"{mode} {corner}: {endpoint} reads {own[endpoint][0]:.1f} ps in the flow and is not timed "
                         "for hold in sign-off")
                signed = signoff[endpoint][0]
                if endpoint in own:
                    flow_slack = own[endpoint][0]
                elif flow_bound >= signed + args.bound:
                    flow_slack = flow_bound
                    lower_bounds += 1
                else:
                    stop(f"{mode} {corner}: {endpoint} reads {signed:.1f} ps in sign-off and is not among the flow's "
                         f"endpoints under {flow_bound:.0f} ps")
                extraction = None
                if other is not None:
                    if endpoint in other:
                        extraction = flow_slack - other[endpoint][0]
                    elif split_bound < signed + args.bound:
                        stop(f"{mode} {corner}: {endpoint} is missing from the flow's reading on sign-off's extraction")
                rows.append((flow_slack - signed, endpoint, flow_slack, signed, extraction))
            label = f"{args.name}, {mode}, {corner}"
            if not rows:
                print(f"{label}: no endpoint under {args.bound:.0f} ps in either reading; least sign-off hold "
                      f"{min(v[0] for v in signoff.values()):.1f} ps, least flow hold {min(v[0] for v in own.values()):.1f} ps")
                continue
            gaps = [row[0] for row in rows]
            extraction_parts = [row[4] for row in rows if row[4] is not None]
            text = (f"{label}: {len(rows)} endpoints under {args.bound:.0f} ps, gap min {min(gaps):+.1f} "
                    f"median {statistics.median(gaps):+.1f} max {max(gaps):+.1f} ps")
            if lower_bounds:
                text += f" ({lower_bounds} above the flow's bound, counted at it)"
            if extraction_parts:
                rest = [row[0] - row[4] for row in rows if row[4] is not None]
                text += (f"; extraction {min(extraction_parts):+.1f} to {max(extraction_parts):+.1f}, "
                         f"rest {min(rest):+.1f} to {max(rest):+.1f} ps")
            print(text)
            for gap, endpoint, flow_slack, signed, extraction in sorted(rows, reverse=True)[:args.worst]:
                part = f", extraction {extraction:+.1f}" if extraction is not None else ""
                print(f"    {gap:+.1f} ps: {endpoint} flow {flow_slack:.1f} sign-off {signed:.1f} "
                      f"(from {signoff[endpoint][1]}){part}")
            if corner == "FF":
                worst_gap = max(gaps) if worst_gap is None else max(worst_gap, max(gaps))
    if worst_gap is None:
        stop("no endpoint under the bound at FF in either mode")
    print(f"{args.name}: largest gap at FF, both modes: {worst_gap:+.1f} ps")


if __name__ == "__main__":
    main()
