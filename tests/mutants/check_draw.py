#!/usr/bin/env python3
"""Checks that a mutant draw put mutants on the command engine's empty-drain logic and that each was caught."""
import csv
import re
import sys

NEW_NAMES = ("computed_q", "empty_drain_q", "empty_clear", "compute_start", "drain_start")
PLACE = re.compile(r"^(rtl/[A-Za-z0-9_]+\.sv):(\d+): ")


def new_lines(rtl_path):
    with open(rtl_path) as source:
        return {number for number, line in enumerate(source, 1)
                if any(re.search(rf"\b{name}\b", line) for name in NEW_NAMES)}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_draw.py MUTANTS_CSV RTL_FILE")
    csv_path, rtl_path = sys.argv[1:]
    lines = new_lines(rtl_path)
    if not lines:
        sys.exit(f"FAIL: {rtl_path} holds none of {', '.join(NEW_NAMES)}")
    with open(csv_path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        sys.exit(f"FAIL: {csv_path} lists no mutant")
    landed = []
    for row in rows:
        if row.get("verdict") not in ("caught", "survived", "replaced", "set aside") or row.get("change") is None:
            sys.exit(f"FAIL: unreadable row {row}")
        place = PLACE.match(row["change"])
        if place and place.group(1) == rtl_path and int(place.group(2)) in lines:
            landed.append(row)
    for row in landed:
        print(f"{row['verdict']:9} {row['draw']:8} {row['run'] or '-':20} {row['change']}")
    if not landed:
        sys.exit(f"FAIL: no mutant of {len(rows)} landed on the {len(lines)} lines of the empty-drain logic")
    missed = [row for row in landed if row["verdict"] != "caught"]
    if missed:
        sys.exit(f"FAIL: {len(missed)} of {len(landed)} mutants on the empty-drain logic not caught")
    print(f"PASS: {len(landed)} of {len(rows)} mutants on the empty-drain logic, all caught")


if __name__ == "__main__":
    main()
