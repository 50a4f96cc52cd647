#!/usr/bin/env python3
"""Cut the excerpt of one level's whole sign-off run out of a log that holds its output.

The excerpts under runs/ (signoff_full*.txt) are written by this script. It keeps each check's
summary line, its notes and errors, the figures and the verdict, and leaves out the sign-off
command's opening line and the crossings notes that scan_in[0] to scan_in[15] are taken as 0.
Lines longer than 400 characters are cut and marked. The last run of the level in the log is
taken. It fails when the level's run is missing or has no verdict, and on any line of that run
that is none of the kinds above.

    python3 scripts/signoff_excerpt.py --log make_signoff.log --level fornax_lnk8_c \
        --what "the derivative's stepping C" --run "make signoff on a clean clone of ..." \
        --output runs/signoff_full8_c.txt
"""
import argparse
import re
import sys
import textwrap

CUT = 400
STATUS = re.compile(r"^(PASS|FAIL|OPEN|N/A|SKIP|ERROR)\s+[a-z_]+\s")
DETAIL = re.compile(r"^ {8}(note|error|warning|survivor|fault)\b")
SCAN_IN_NOTE = re.compile(r"^ {8}note: scan_in\[\d+\] is taken as 0")


def fail(message):
    sys.stderr.write(f"signoff_excerpt: {message}\n")
    sys.exit(1)


def run_lines(lines, level):
    opening = re.compile(r"^signoff \S+: " + re.escape(level) + r" \(")
    starts = [i for i, line in enumerate(lines) if opening.match(line)]
    if not starts:
        fail(f"no run of {level} in the log")
    start = starts[-1]
    verdict = re.compile(r"^SIGNOFF [A-Z]+ " + re.escape(level) + r"\b")
    any_opening = re.compile(r"^signoff \S+: \S+ \(")
    for end in range(start + 1, len(lines)):
        if verdict.match(lines[end]):
            return lines[start:end + 1]
        if any_opening.match(lines[end]):
            break
    fail(f"the last run of {level} in the log has no verdict line")


def excerpt(lines, level):
    kept = []
    for number, line in enumerate(lines[1:], start=2):
        if SCAN_IN_NOTE.match(line):
            continue
        if not (STATUS.match(line) or DETAIL.match(line) or line.startswith("figures: ")
                or line.startswith("SIGNOFF ")):
            fail(f"line {number} of the run of {level} is of no known kind: {line[:120]!r}")
        if len(line) > CUT:
            line = line[:CUT] + " [cut]"
        kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--what", required=True, help="whose run it is, e.g. the base's stepping C")
    parser.add_argument("--run", required=True, help="how the run was made")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.log, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    run = run_lines(lines, args.level)
    version = run[0].split(":")[0]
    body = excerpt(run, args.level)
    header = textwrap.fill(
        f"Excerpt of the whole sign-off run of {args.what} ({version}, {args.run}).", 100)
    header += "\n" + textwrap.fill(
        "Summary lines, notes, the mutant survivors, the faults and the figures, taken from "
        "the run's log by scripts/signoff_excerpt.py. The notes that scan_in[0] to scan_in[15] "
        f"are taken as 0 in the crossings check are left out, and lines longer than {CUT} "
        "characters are cut where marked.", 100)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(header + "\n\n" + "\n".join(body) + "\n")


if __name__ == "__main__":
    main()
