#!/usr/bin/env python3
"""Writes the generated tables of the integration note from the hand-off views and the reports."""

import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
INTERFACES = (
    ("Command", ("cmd_valid", "cmd_ready", "cmd_data")),
    ("Load", ("ld_valid", "ld_ready", "ld_data")),
    ("Drain", ("dr_valid", "dr_ready", "dr_data")),
    ("Register", ("reg_req", "reg_ack", "reg_we", "reg_addr", "reg_wdata", "reg_rdata")),
    ("Clocks and resets", ("clk", "rst_n", "reg_clk", "reg_rst_n")),
    ("Test", ("scan_en", "test_mode", "scan_in", "scan_out")),
    ("Fill bus in", ("fill_in",)),
    ("Fill bus out", ("fill_out",)),
)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def read_abstract(path):
    text = Path(path).read_text()
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match and layer:
                shapes.append((layer, *map(float, match.groups())))
        pins[name] = shapes
    if not pins:
        sys.exit(f"no pins in {path}")
    return width, height, pins


def edge_of(box, width, height):
    _, x0, y0, x1, y1 = box
    if x0 <= 0.001:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.001:
        return "east", (y0 + y1) / 2
    if y0 <= 0.001:
        return "south", (x0 + x1) / 2
    if y1 >= height - 0.001:
        return "north", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def pin_rows(width, height, pins):
    rows = []
    for interface, buses in INTERFACES:
        members = []
        for name, shapes in pins.items():
            match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
            if match.group(1) in buses:
                edge, position = edge_of(shapes[0], width, height)
                members.append((buses.index(match.group(1)), int(match.group(2) or 0), edge, shapes[0][0], position))
        if not members:
            sys.exit(f"no pins of the {interface.lower()} interface in the abstract")
        members.sort()
        edges = sorted({member[2] for member in members})
        layers = sorted({member[3] for member in members})
        positions = sorted(member[4] for member in members)
        pitches = []
        for layer in layers:
            along = sorted(member[4] for member in members if member[3] == layer)
            steps = [b - a for a, b in zip(along, along[1:]) if b - a > 1e-6]
            if steps:
                pitches.append(f"{layer} {min(steps):.3f}")
        pitch = ", ".join(pitches) or "-"
        span = f"{positions[0]:.3f} to {positions[-1]:.3f}"
        bus_order = []
        for bus in buses:
            bits = [member[4] for member in members if buses[member[0]] == bus]
            if len(bits) > 1:
                rising = all(b > a for a, b in zip(bits, bits[1:]))
                falling = all(b < a for a, b in zip(bits, bits[1:]))
                axis = "x" if edges[0] in ("south", "north") else "y"
                if rising or falling:
                    bus_order.append(f"{bus} in bit order, {'rising' if rising else 'falling'} in {axis}")
                else:
                    bus_order.append(f"{bus} not in bit order")
        rows.append([interface, str(len(members)), ", ".join(edges), ", ".join(layers), span, pitch,
                     "; ".join(bus_order) or "-"])
    return rows


def fill_rows(pins):
    offsets = []
    for bit in range(288):
        south, north = pins.get(f"fill_in[{bit}]"), pins.get(f"fill_out[{bit}]")
        if not south or not north:
            sys.exit(f"fill bit {bit} has no pin on one edge")
        offsets.append(abs((south[0][1] + south[0][3]) / 2 - (north[0][1] + north[0][3]) / 2))
    xs = [(pins[f"fill_in[{bit}]"][0][1] + pins[f"fill_in[{bit}]"][0][3]) / 2 for bit in range(288)]
    steps = [b - a for a, b in zip(xs, xs[1:])]
    groups = [[0]]
    for bit in range(1, 288):
        if xs[bit] - xs[bit - 1] > 1.5 * min(steps):
            groups.append([])
        groups[-1].append(bit)
    rows = []
    for group in groups:
        rows.append([f"{group[0]} to {group[-1]}", f"{xs[group[0]]:.3f}", f"{xs[group[-1]]:.3f}"])
    return rows, max(offsets), min(steps)


def supply_rows(pins):
    rows = []
    for net in ("VDD", "VSS"):
        straps = sorted(shape for shape in pins.get(net, []) if shape[0] == "M9")
        if not straps:
            sys.exit(f"no M9 straps of {net} in the abstract")
        for layer, x0, y0, x1, y1 in sorted(straps, key=lambda shape: shape[1]):
            rows.append([net, f"{(x0 + x1) / 2:.3f}", f"{x1 - x0:.3f}", f"{y0:.3f} to {y1:.3f}"])
    return rows


def clock_tree(lib_path, clock):
    text = Path(lib_path).read_text()
    start = text.find(f'pin("{clock}")')
    body = text[start:text.find("\n    pin(", start + 1)]
    delays = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        block = re.search(rf"timing_type : {kind};.*?values\(\"([^\"]+)\"", body, re.S)
        if not block:
            sys.exit(f"{lib_path} gives no {kind} for {clock}")
        delays[kind] = float(block.group(1).split(",")[0])
    return delays


def leakage(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"leakage (\w+)\s+(\S+) mW(?:\s+(\S+) %\s+(\d+) cells)?", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), match.group(4))
    if "total" not in values:
        sys.exit(f"no total leakage in {path}")
    return values


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: integration_figures.py BUILD TOP_POWER_REPORT OUTPUT_FOLDER [GRADE_SUFFIX]")
    build, top_power, output = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    suffix = sys.argv[4] if len(sys.argv) == 5 else ""
    handoff = build / f"handoff{suffix}"
    tile_dir = build / f"mxu_tile{suffix}"
    top_dir = build / f"mxu_top{suffix}"
    view_dir = build / f"view_check{suffix}"
    output.mkdir(parents=True, exist_ok=True)
    note = (".. Generated by flow/integration_figures.py. Do not edit.\n\n"
            f"Generated by ``make integration-figures{suffix.replace('_', '-')}`` from {{sources}}.\n\n")

    # PINS
    width, height, pins = read_abstract(handoff / "mxu_top" / "mxu_top.lef")
    header = ["Interface", "Pins", "Edge", "Layers", "Span (um)", "Least pitch by layer (um)", "Bit order"]
    text = note.format(sources=f"``{handoff}/mxu_top/mxu_top.lef``")
    text += f"The outline is {width:.3f} x {height:.3f} um. Positions run along the pin's edge, y on the west "
    text += "edge and x on the south and north edges, from the die's lower left corner.\n\n"
    text += table(header, pin_rows(width, height, pins))
    (output / "pins.rst").write_text(text)

    fill, offset, pitch = fill_rows(pins)
    text = note.format(sources=f"``{handoff}/mxu_top/mxu_top.lef``")
    text += f"The fill bus keeps bit n of ``fill_out`` above bit n of ``fill_in``: the largest offset is "
    text += f"{offset:.3f} um. Bits stand {pitch:.3f} um apart on M7 in groups, with the supply straps in the "
    text += "gaps between groups.\n\n"
    text += table(["Bits", "First x (um)", "Last x (um)"], fill)
    (output / "pins_fill.rst").write_text(text)

    # SUPPLY STRAPS
    text = note.format(sources=f"``{handoff}/mxu_top/mxu_top.lef``")
    text += table(["Net", "Centre x (um)", "Width (um)", "Span in y (um)"], supply_rows(pins))
    (output / "supply.rst").write_text(text)

    # CLOCKS
    rows = []
    for corner in CORNERS:
        lib = handoff / "mxu_top" / f"mxu_top_func_{corner}.lib"
        for clock in ("clk", "reg_clk"):
            delays = clock_tree(lib, clock)
            rows.append([corner, f"``{clock}``", f"{delays['min_clock_tree_path']:.1f}",
                         f"{delays['max_clock_tree_path']:.1f}"])
    text = note.format(sources=f"the functional timing views in ``{handoff}/mxu_top``")
    text += "Rising edge, with an ideal edge at the pin.\n\n"
    text += table(["Corner", "Clock", "Earliest register (ps)", "Latest register (ps)"], rows)
    (output / "clocks.rst").write_text(text)

    # POWER AND LEAKAGE
    tile_report = json.loads((tile_dir / "signoff" / "report.json").read_text())["figures"]
    top_report = json.loads(top_power.read_text())["figures"]
    tile_mw = tile_report["power_mw"]
    top_mw = top_report["power_mw"]
    macro_mw = top_report["macro_power_mw"]
    sram_mw = macro_mw - 8 * tile_mw
    rows = [
        ["``mxu_tile``, one copy", f"{tile_mw:.2f}", "the tile's sign-off run"],
        ["``mxu_top``, own cells", f"{top_mw - macro_mw:.2f}", "the top's power run"],
        ["SRAM macros, eight (estimate)", f"{sram_mw:.2f}", "the top's power run"],
        ["``mxu_top`` with its eight tiles", f"{top_mw:.2f}", "the top's power run"],
        ["Current of each rail at 0.7 V", f"{top_mw / 0.7:.1f} mA", "the block's power over the supply"],
    ]
    text = note.format(sources=f"``{tile_dir}/signoff/report.json`` and ``{top_power}``")
    text += table(["Part", "Power at the workload, TT (mW)", "Source"], rows)
    (output / "power.rst").write_text(text)

    rows = []
    shares = []
    for corner in CORNERS:
        tile = leakage(tile_dir / "reports" / f"leakage_{corner}.rpt")
        top = leakage(top_dir / "reports" / f"leakage_{corner}.rpt")
        top_cells = top["total"][0] - top["macro"][0]
        block = top["total"][0] + 8 * tile["total"][0]
        rows.append([corner, f"{tile['total'][0] * 1e3:.1f}", f"{top_cells * 1e3:.1f}",
                     f"{top['macro'][0] * 1e3:.1f}", f"{block * 1e3:.1f}"])
        shares.append([corner, f"{100 * tile['SLVT'][0] / tile['total'][0]:.1f}",
                       f"{100 * top['SLVT'][0] / top_cells:.1f}"])
    text = note.format(sources=f"``{tile_dir}/reports/leakage_*.rpt`` and ``{top_dir}/reports/leakage_*.rpt``")
    text += table(["Corner", "``mxu_tile`` (uW)", "``mxu_top`` own cells (uW)", "SRAM macros (uW, estimate)",
                   "Block with eight tiles (uW)"], rows)
    tile = leakage(tile_dir / "reports" / "leakage_TT.rpt")
    top = leakage(top_dir / "reports" / "leakage_TT.rpt")
    counts = []
    for name, level in (("``mxu_tile``", tile), ("``mxu_top`` own cells", top)):
        cells = {flavour: int(level[flavour][1]) for flavour in ("RVT", "LVT", "SLVT")}
        counts.append([name, str(cells["RVT"]), str(cells["LVT"]), str(cells["SLVT"]),
                       f"{100 * cells['SLVT'] / sum(cells.values()):.1f}%"])
    text += "\n" + table(["Level", "RVT cells", "LVT cells", "SLVT cells", "SLVT share (limit 28%)"], counts)
    text += "\n" + table(["Corner", "SLVT share of the tile's leakage (%)",
                          "SLVT share of the top's own cell leakage (%)"], shares)
    (output / "leakage.rst").write_text(text)

    # SCAN CHAINS
    rows = []
    for level, folder in (("mxu_top", top_dir), ("mxu_tile", tile_dir)):
        report = folder / "reports" / "scan_chains.rpt"
        for line in report.read_text().splitlines():
            match = re.match(r"chain (\d+)\s+(\d+) flops", line)
            if match:
                rows.append([f"``{level}``", match.group(1), match.group(2)])
    if not rows:
        sys.exit("no scan chains in the chain reports")
    rows.sort(key=lambda row: (row[0] != "``mxu_top``", int(row[1])))
    text = note.format(sources=f"``{top_dir}/reports/scan_chains.rpt`` and ``{tile_dir}/reports/scan_chains.rpt``")
    text += table(["Level", "Chain", "Flops"], rows)
    (output / "scan.rst").write_text(text)

    # VIEW CHECK
    rows = []
    for corner in CORNERS:
        report = view_dir / f"check_{corner}.rpt"
        lines = report.read_text().splitlines()
        differences = [float(line.split()[5]) for line in lines[1:] if not re.match(r"(PASS|FAIL)", line)]
        rows.append([corner, lines[-1].split()[0], f"{max(differences):+.2f}", f"{min(differences):+.2f}"])
    text = note.format(sources=f"``{view_dir}/check_*.rpt``")
    text += table(["Corner", "Verdict", "Largest view minus block (ps)", "Smallest view minus block (ps)"], rows)
    (output / "view_check.rst").write_text(text)


if __name__ == "__main__":
    main()
