#!/usr/bin/env python3
"""Compares a level's spare map after a stage with the map of the spare step.

A metal fix names the spare and revision cells that it rewires in a list, one
instance a line. Those keep their master and place but may change their pins.
"""

import re
import sys


def read_map(path):
    rows = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"FAIL  {path}: unreadable line: {line.strip()}")
            rows[fields[0]] = fields[1:]
    if not rows:
        sys.exit(f"FAIL  {path} lists no spare cells")
    return rows


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: check_spares.py SPARE_STEP_MAP STAGE_MAP [USED_LIST]")
    start, final = read_map(sys.argv[1]), read_map(sys.argv[2])
    used = set()
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as text:
            used = {line.split("#")[0].strip() for line in text} - {""}
    misses = [f"{name} is listed as used but is no spare or revision cell" for name in sorted(used - set(start))]
    for name in sorted(set(start) | set(final)):
        if name not in final:
            misses.append(f"{name} is gone")
        elif name not in start:
            misses.append(f"{name} was not placed by the spare step")
        elif name in used and start[name][:5] != final[name][:5]:
            misses.append(f"{name} moved or changed: {' '.join(start[name][:5])} -> {' '.join(final[name][:5])}")
        elif name not in used and start[name] != final[name]:
            misses.append(f"{name} changed: {' '.join(start[name])} -> {' '.join(final[name])}")

    # Spares keep every input on their own cluster's tie and every output open.
    clusters = set()
    for name, (master, _, _, _, status, pins) in final.items():
        if status != "FIRM":
            misses.append(f"{name} is {status}, not fixed")
        cluster = re.match(r"(spare_\d+)_", name)
        if not cluster or name in used:
            continue
        clusters.add(cluster.group(1))
        for pin in pins.split():
            port, net = pin.split("=")
            is_output = port in ("Y", "QN", "Q", "L", "H", "CON", "SN")
            wanted = f"{cluster.group(1)}_low" if (not is_output or master.startswith("TIELO")) else "open"
            if net != wanted:
                misses.append(f"{name}/{port} is on {net}, not {wanted}")

    for miss in misses:
        print(f"FAIL  {miss}")
    print(f"{'PASS' if not misses else 'FAIL'}  spare and revision cells as the spare step placed them  "
          f"{len(final)} cells, {len(clusters)} clusters, {len(used)} used by fixes, {len(misses)} differences")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
