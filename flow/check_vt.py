#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of one level's DEF."""

import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_vt.py DEF LIMIT_PERCENT")
    path, limit = sys.argv[1], float(sys.argv[2])

    counts = {"R": 0, "L": 0, "SL": 0}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                flavour = FLAVOUR.search(master)
                # Macros and hardened blocks are no cells of this level
                if flavour and not PHYSICAL.match(master):
                    counts[flavour.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL  no standard cells found in {path}")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict}  SLVT share  {share:.1f} % of {total} cells (RVT {counts['R']}, LVT {counts['L']}, "
          f"SLVT {counts['SL']}), limit {limit:g} %")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
