#!/usr/bin/env python3
"""Holds a level's total leakage in one corner's leakage report to a bound in mW."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_leakage.py LEAKAGE_REPORT MAX_MW")
path, bound = sys.argv[1], float(sys.argv[2])
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"FAIL: cannot read {path}: {error}")
corner = re.search(r"^corner (\S+)$", text, re.M)
totals = re.findall(r"^leakage total\s+([0-9.]+) mW$", text, re.M)
if corner is None or len(totals) != 1:
    sys.exit(f"FAIL: {path} has no single corner and total line")
total = float(totals[0])
verdict = "PASS" if total <= bound else "FAIL"
print(f"{verdict}: leakage at {corner.group(1)} {total:.4f} mW against at most {bound:.4f} mW ({path})")
sys.exit(0 if verdict == "PASS" else 1)
