#!/usr/bin/env python3
"""Checks that a mutant draw put mutants on chosen lines of the RTL and that each was caught."""
import argparse
import csv
import re
import sys

NEW_NAMES = ("computed_q", "empty_drain_q", "empty_clear", "compute_start", "drain_start")
PLACE = re.compile(r"^(rtl/[A-Za-z0-9_]+\.sv):(\d+): ")
SELECTORS = """\
Each RTL argument is FILE or FILE:SELECTOR, and the selector picks its lines:
  names=A,B,...  lines that name one of these signals or constants
  define=NAME    lines inside the `ifdef NAME branches and the `else branches of `ifndef NAME
  all            every line of the file
A FILE without a selector picks the lines of the command engine's empty-drain
logic. At least one mutant must land on the chosen lines, and every one that
lands must be caught, except those that --accept names.
"""
VERDICTS = ("caught", "survived", "replaced", "equivalent", "set aside")
CONDITIONAL = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")


def named_lines(lines, names):
    return {number for number, line in enumerate(lines, 1)
            if any(re.search(rf"\b{re.escape(name)}\b", line) for name in names)}


def defined_lines(lines, define, path):
    """Lines that the preprocessor keeps only when define is set."""
    picked = set()
    stack = []   # [keyword, name, whether the open branch needs the define]
    for number, line in enumerate(lines, 1):
        match = CONDITIONAL.match(line)
        if match is None:
            if any(entry[2] for entry in stack):
                picked.add(number)
            continue
        keyword, name = match.groups()
        if keyword in ("ifdef", "ifndef"):
            stack.append([keyword, name, keyword == "ifdef" and name == define])
        elif not stack:
            sys.exit(f"FAIL: {path}:{number}: `{keyword} without `ifdef")
        elif keyword == "elsif":
            stack[-1][2] = name == define
        elif keyword == "else":
            stack[-1][2] = stack[-1][0] == "ifndef" and stack[-1][1] == define
        else:
            stack.pop()
    if stack:
        sys.exit(f"FAIL: {path}: `ifdef without `endif")
    return picked


def selected_lines(spec):
    path, _, selector = spec.partition(":")
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    if not selector:
        picked = named_lines(lines, NEW_NAMES)
        what = ", ".join(NEW_NAMES)
    elif selector.startswith("names="):
        names = [name for name in selector[len("names="):].split(",") if name]
        if not names:
            sys.exit(f"FAIL: {spec} names no signal")
        picked = named_lines(lines, names)
        what = ", ".join(names)
    elif selector.startswith("define="):
        define = selector[len("define="):]
        if not define:
            sys.exit(f"FAIL: {spec} names no define")
        picked = defined_lines(lines, define, path)
        what = f"the branches of {define}"
    elif selector == "all":
        picked = set(range(1, len(lines) + 1))
        what = "any line"
    else:
        sys.exit(f"FAIL: unknown selector in {spec}")
    if not picked:
        sys.exit(f"FAIL: {path} holds none of {what}")
    return path, picked


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=SELECTORS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mutants_csv")
    parser.add_argument("rtl", nargs="+", metavar="RTL_FILE[:SELECTOR]")
    parser.add_argument("--logic", default="the empty-drain logic", help="what the chosen lines hold, for the messages")
    parser.add_argument("--accept", action="append", default=[], metavar="TEXT",
                        help="a mutant that is not caught and whose change holds TEXT changes no output; "
                             "may be given again")
    arguments = parser.parse_args()

    chosen = {}
    for spec in arguments.rtl:
        path, picked = selected_lines(spec)
        chosen.setdefault(path, set()).update(picked)
    line_count = sum(len(picked) for picked in chosen.values())

    with open(arguments.mutants_csv, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        sys.exit(f"FAIL: {arguments.mutants_csv} lists no mutant")
    landed = []
    for row in rows:
        if row.get("verdict") not in VERDICTS or row.get("change") is None:
            sys.exit(f"FAIL: unreadable row {row}")
        place = PLACE.match(row["change"])
        if place and int(place.group(2)) in chosen.get(place.group(1), ()):
            landed.append(row)
    for row in landed:
        print(f"{row['verdict']:9} {row['draw']:8} {row['run'] or '-':20} {row['change']}")
    if not landed:
        sys.exit(f"FAIL: no mutant of {len(rows)} landed on the {line_count} lines of {arguments.logic}")
    caught = [row for row in landed if row["verdict"] == "caught"]
    accepted = [row for row in landed if row["verdict"] != "caught"
                and any(text in row["change"] for text in arguments.accept)]
    missed = [row for row in landed if row not in caught and row not in accepted]
    if missed:
        sys.exit(f"FAIL: {len(missed)} of {len(landed)} mutants on {arguments.logic} not caught")
    if not caught:
        sys.exit(f"FAIL: none of the {len(landed)} mutants on {arguments.logic} was caught")
    if accepted:
        print(f"PASS: {len(landed)} of {len(rows)} mutants on {arguments.logic}, {len(caught)} caught, "
              f"{len(accepted)} accepted survivors")
    else:
        print(f"PASS: {len(landed)} of {len(rows)} mutants on {arguments.logic}, all caught")


if __name__ == "__main__":
    main()
