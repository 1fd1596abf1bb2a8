#!/usr/bin/env python3
"""Power of a grade at both activities, against release 1.4's and the targets.

    power_table.py record GRADE FOLDERS OUT.json
    power_table.py check BASELINE.json FOLDERS [--table OUT.rst]

FOLDERS is four report.json files and two leakage reports, in this order:
the tile's and the top's sign-off reports (the workload), the tile's and the
top's second-activity reports, and the tile's and the top's leakage at SS.

Own logic is the eight tiles and the top's own cells, and the block adds the
SRAM macros' estimate. Sign-off's top run counts each tile copy at the tile
report's power only for a report of a whole run, and says so in a note; for
a tile report of a run with --only (the second activity, trials) it counts
the tiles at none, and the table adds eight times the tile's power itself.
Energy is power times the run's workload_ns.
'record' writes these figures as a baseline. 'check' prints them beside the
baseline, judges each target of the specification's power recovery section,
and exits 1 when one is missed or a figure cannot be read.
"""

import json
import re
import sys

TILES = 8

# The specification's targets (section "Power recovery"): own logic at the
# workload and the whole block at the workload, in mW, by grade.
TARGETS = {
    "1g0": {"own_mw": 61.58, "block_mw": 104.65},
    "1g2": {"own_mw": 84.63, "block_mw": 136.04},
}
SHARE = 0.94


def figures(path, tiles=False):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL  cannot read {path}: {error}")
    values = dict(report.get("figures", {}))
    if tiles:
        values["tiles_counted"] = tiles_counted(report, path)
    for key in ("power_mw", "macro_power_mw", "workload_ns", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "leakage_power_mw"):
        if not isinstance(values.get(key), (int, float)):
            raise SystemExit(f"FAIL  {path} has no figure {key}")
    return values


def tiles_counted(report, path):
    """Whether the top's power run counted each tile copy at its report's
    power. Sign-off does so only for a tile report of a whole run, and says
    so in a note of its power check; else a tile counts at its Liberty view's
    power alone, which holds none."""
    checks = report.get("checks")
    if isinstance(checks, dict):
        power = checks.get("power")
    elif isinstance(checks, list):
        power = next((check for check in checks if check.get("name") == "power"), None)
    else:
        power = None
    if power is None:
        raise SystemExit(f"FAIL  {path} has no power check")
    return any(note.startswith("each mxu_tile counts with") for note in power.get("notes", []))


def leakage(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read {path}: {error}")
    corner = re.search(r"^corner (\S+)$", text, re.M)
    totals = re.findall(r"^leakage total\s+([0-9.]+) mW$", text, re.M)
    if corner is None or corner.group(1) != "SS" or len(totals) != 1:
        raise SystemExit(f"FAIL  {path} is no single SS leakage report")
    return float(totals[0])


def activity(tile_path, top_path):
    tile = figures(tile_path)
    top = figures(top_path, tiles=True)
    counted = top["tiles_counted"]
    tiles = TILES * tile["power_mw"]
    sram = top["macro_power_mw"] - (tiles if counted else 0.0)
    block = top["power_mw"] + (0.0 if counted else tiles)
    own = block - sram
    return {
        "tiles_counted": counted,
        "block_mw": block,
        "own_mw": own,
        "sram_mw": sram,
        "tile_mw": tile["power_mw"],
        "tile_clock_mw": tile["clock_power_mw"],
        "tile_registers_mw": tile["sequential_power_mw"],
        "tile_logic_mw": tile["combinational_power_mw"],
        "tile_leakage_mw": tile["leakage_power_mw"],
        "top_own_mw": top["power_mw"] - top["macro_power_mw"],
        "top_clock_mw": top["clock_power_mw"],
        "top_registers_mw": top["sequential_power_mw"],
        "top_logic_mw": top["combinational_power_mw"],
        "workload_ns": top["workload_ns"],
        "own_energy_nj": own * top["workload_ns"] / 1000.0,
        "block_energy_nj": block * top["workload_ns"] / 1000.0,
        "bench_cycles": top.get("bench_cycles"),
    }


def measure(paths):
    if len(paths) != 6:
        raise SystemExit(__doc__)
    return {
        "workload": activity(paths[0], paths[1]),
        "second": activity(paths[2], paths[3]),
        "leakage_ss_mw": {"tile": leakage(paths[4]), "top": leakage(paths[5])},
    }


ROWS = [
    ("block_mw", "block"), ("own_mw", "own logic"), ("sram_mw", "SRAM macros' estimate"),
    ("tile_mw", "tile"), ("tile_clock_mw", "tile clock"), ("tile_registers_mw", "tile registers"),
    ("tile_logic_mw", "tile combinational"), ("tile_leakage_mw", "tile leakage (TT)"),
    ("top_own_mw", "top's own cells"), ("top_clock_mw", "top clock"),
    ("top_registers_mw", "top registers"), ("top_logic_mw", "top combinational"),
    ("own_energy_nj", "own logic's energy (nJ)"), ("block_energy_nj", "block energy (nJ)"),
    ("workload_ns", "run (ns)"),
]


def check(baseline_path, paths, table_path):
    try:
        with open(baseline_path) as handle:
            base = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL  cannot read {baseline_path}: {error}")
    grade = base["grade"]
    now = measure(paths)
    lines = [".. Generated by flow/power_table.py. Do not edit.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Figure (mW unless stated)", "     - Workload, release 1.4", "     - Workload, now",
             "     - Second activity, release 1.4", "     - Second activity, now"]
    for key, label in ROWS:
        cells = []
        for act in ("workload", "second"):
            for source in (base, now):
                value = source[act].get(key)
                cells.append("-" if value is None else f"{value:.3f}")
        lines.append(f"   * - {label}")
        lines += [f"     - {cell}" for cell in cells]
    for level in ("tile", "top"):
        lines.append(f"   * - {level} leakage at SS")
        lines += [f"     - {base['leakage_ss_mw'][level]:.4f}", f"     - {now['leakage_ss_mw'][level]:.4f}",
                  "     - ", "     - "]
    text = "\n".join(lines) + "\n"
    print(text)
    if table_path:
        with open(table_path, "w") as out:
            out.write(text)

    target = TARGETS[grade]
    work, second = now["workload"], now["second"]
    bwork, bsecond = base["workload"], base["second"]
    results = [
        ("own logic at the workload", work["own_mw"] <= target["own_mw"],
         f"{work['own_mw']:.3f} mW, at most {target['own_mw']:.2f}"),
        ("block at the workload", work["block_mw"] <= target["block_mw"],
         f"{work['block_mw']:.3f} mW, at most {target['block_mw']:.2f}"),
        ("own logic's energy", work["own_energy_nj"] <= SHARE * bwork["own_energy_nj"],
         f"{work['own_energy_nj']:.2f} nJ, at most {SHARE * bwork['own_energy_nj']:.2f}"),
        ("bench cycles", work["bench_cycles"] is not None and work["bench_cycles"] == bwork["bench_cycles"],
         f"{work['bench_cycles']}, release 1.4 {bwork['bench_cycles']}"),
        ("own logic, second activity", second["own_mw"] <= bsecond["own_mw"],
         f"{second['own_mw']:.3f} mW, release 1.4 {bsecond['own_mw']:.3f}"),
        ("SRAM estimate", work["sram_mw"] <= bwork["sram_mw"] + 1e-6,
         f"{work['sram_mw']:.3f} mW, at most {bwork['sram_mw']:.3f}"),
    ]
    for level in ("tile", "top"):
        results.append((f"{level} leakage at SS",
                        now["leakage_ss_mw"][level] <= base["leakage_ss_mw"][level],
                        f"{now['leakage_ss_mw'][level]:.4f} mW, release 1.4 {base['leakage_ss_mw'][level]:.4f}"))
    failed = 0
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:30s} {detail}")
        failed += not passed
    print(f"power targets of {grade}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv):
    if len(argv) >= 2 and argv[1] == "record" and len(argv) == 10:
        grade = argv[2]
        if grade not in TARGETS:
            raise SystemExit(f"FAIL  unknown grade {grade}")
        values = measure(argv[3:9])
        values["grade"] = grade
        with open(argv[9], "w") as out:
            json.dump(values, out, indent=1, sort_keys=True)
            out.write("\n")
        print(f"wrote {argv[9]}")
        return 0
    if len(argv) >= 2 and argv[1] == "check":
        table = None
        rest = argv[3:]
        if "--table" in rest:
            index = rest.index("--table")
            table = rest[index + 1]
            rest = rest[:index] + rest[index + 2:]
        return check(argv[2], rest, table)
    raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
