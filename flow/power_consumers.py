#!/usr/bin/env python3
"""Largest consumers of a power run, from its power/instances.tsv.

    power_consumers.py INSTANCES.tsv [ROWS]

Instances are grouped by cell and by name with every index and number
replaced by '#': the bits of one register, the leaf buffers of the clock
tree, the hold cells and the unnamed logic cells of one kind each make one
row. Macros count in their own rows. Prints a reST table of the largest rows
with their count, internal, switching and total power in mW, and the total.
"""

import csv
import re
import sys


def main(argv):
    if len(argv) not in (2, 3):
        raise SystemExit(__doc__)
    rows = int(argv[2]) if len(argv) == 3 else 15
    groups = {}
    total = 0.0
    try:
        with open(argv[1]) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                cell = row["cell"].split("_ASAP7")[0]
                name = re.sub(r"\d+", "#", re.sub(r"\\?\[\d+\\?\]", "[]", row["instance"]))
                key = (cell, name)
                internal, switching = float(row["internal_w"]), float(row["switching_w"])
                power = float(row["total_w"])
                entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                entry[3] += power
                total += power
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit(f"cannot read {argv[1]}: {error}")
    if not groups:
        raise SystemExit(f"{argv[1]} holds no instance")
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Cell", "     - Instances", "     - Count", "     - Internal (mW)",
             "     - Switching (mW)", "     - Total (mW)"]
    for (cell, name), (count, internal, switching, power) in sorted(
            groups.items(), key=lambda item: -item[1][3])[:rows]:
        lines += [f"   * - {cell}", f"     - ``{name}``", f"     - {count}", f"     - {internal * 1e3:.3f}",
                  f"     - {switching * 1e3:.3f}", f"     - {power * 1e3:.3f}"]
    print("\n".join(lines))
    print(f"\nTotal of all instances: {total * 1e3:.3f} mW.")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
