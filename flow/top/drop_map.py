#!/usr/bin/env python3
"""Static drop map of a top from a sign-off ir folder and its DEF.

Usage: drop_map.py IR_FOLDER DEF OUT.png [--lef LEF ...] [--zoom X0 Y0 X1 Y1] [--max PCT] [--title TEXT] [--straps]
"""

import argparse
import csv
import re
import struct
import zlib

import numpy as np

SUPPLY = 0.7

FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "-": "000000111000000", ",": "000000000010100", "(": "010100100100010",
    ")": "010001001001010", ":": "000010000010000", "/": "001001010100100", "=": "000111000111000",
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "K": "101101110101101", "L": "100100100100111", "M": "101111111101101",
    "N": "110101101101101", "O": "010101101101010", "P": "110101110100100", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "U": "101101101101111", "V": "101101101101010",
    "W": "101101111111101", "X": "101101010101101", "Y": "101101010010010", "Z": "111001010100111",
    "J": "001001001101010", "Q": "010101101110011",
}


def ramp(value):
    stops = np.array([(0, 0, 130), (0, 120, 255), (0, 200, 120), (240, 230, 0), (255, 120, 0), (200, 0, 0)], float)
    place = np.clip(value, 0, 1) * (len(stops) - 1)
    low = np.minimum(place.astype(int), len(stops) - 2)
    part = (place - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def text(image, x, y, string, scale=2, rgb=(255, 255, 255)):
    for character in string.upper():
        glyph = FONT.get(character, FONT[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = rgb
        x += 4 * scale


def read_def(path):
    data = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", data).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", data).groups()]
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (mxu_tile|fakeram\S*) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", data):
        blocks.append((name, master, float(x) / units, float(y) / units))
    straps = []
    section = re.search(r"SPECIALNETS \d+ ;(.*?)END SPECIALNETS", data, re.S).group(1)
    for net in re.split(r"\n\s*- ", section):
        name = net.split()[0] if net.split() else ""
        if name not in ("VDD", "VSS"):
            continue
        for layer, width, a, b, c, d in re.findall(
                r"(?:NEW|ROUTED) (M5|M8|M9) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", net):
            xa, ya = float(a) / units, float(b) / units
            xb = xa if c == "*" else float(c) / units
            yb = ya if d == "*" else float(d) / units
            straps.append((name, layer, float(width) / units, xa, ya, xb, yb))
    return die, blocks, straps


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sources(tcl):
    found = re.findall(r'\[list "M9" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', open(tcl).read())
    return [((int(a) + int(c)) / 2000, (int(b) + int(d)) / 2000) for a, b, c, d in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--zoom", type=float, nargs=4)
    parser.add_argument("--max", type=float, default=4.0)
    parser.add_argument("--title", default="")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--straps", action="store_true")
    args = parser.parse_args()

    die, blocks, straps = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    x0, y0, x1, y1 = args.zoom if args.zoom else die
    pixel = 0.5 if not args.zoom else max((x1 - x0), (y1 - y0)) / 500
    width, height = int((x1 - x0) / pixel) + 1, int((y1 - y0) / pixel) + 1
    margin, header, footer = 10, 30, 50
    panels = []
    worst_text = []
    for net in ("VDD", "VSS"):
        grid = np.full((height, width), -1.0)
        worst = (0, 0, 0)
        nodes = {}
        with open(f"{args.ir}/{net}.voltage.csv") as stream:
            for row in csv.DictReader(stream):
                volts = float(row["Voltage"])
                drop = SUPPLY - volts if net == "VDD" else volts
                x, y = float(row["X location"]), float(row["Y location"])
                if drop > worst[0]:
                    worst = (drop, x, y)
                name = row["Instance"].replace("\\", "")
                if name.startswith(("u_tile", "u_sram")):
                    block = name.replace(".u_ram", ".u_ram")
                    nodes[block] = max(nodes.get(block, 0), drop)
                    continue
                if x0 <= x <= x1 and y0 <= y <= y1:
                    column, line = int((x - x0) / pixel), height - 1 - int((y - y0) / pixel)
                    grid[line, column] = max(grid[line, column], drop)
        percent = 100 * grid / SUPPLY
        image = ramp(percent / args.max)
        image[grid < 0] = (25, 25, 25)
        # A tile's or macro's current enters at its pin nodes, so each block is
        # filled with the worst drop of its own nodes.
        for name, master, bx, by in blocks:
            if master not in sizes or name not in nodes:
                continue
            bw, bh = sizes[master]
            c0, c1 = int(max(bx - x0, 0) / pixel), int(min(bx + bw - x0, x1 - x0) / pixel)
            l0 = height - 1 - int(min(by + bh - y0, y1 - y0) / pixel)
            l1 = height - 1 - int(max(by - y0, 0) / pixel)
            if c0 < c1 and l0 < l1:
                image[l0:l1, c0:c1] = ramp(np.array(100 * nodes[name] / SUPPLY / args.max))
        for name, master, bx, by in blocks:
            if master not in sizes:
                continue
            bw, bh = sizes[master]
            for xa, ya, xb, yb in ((bx, by, bx + bw, by), (bx, by + bh, bx + bw, by + bh),
                                   (bx, by, bx, by + bh), (bx + bw, by, bx + bw, by + bh)):
                columns = np.clip(np.linspace((xa - x0) / pixel, (xb - x0) / pixel, 400).astype(int), 0, width - 1)
                lines = np.clip(height - 1 - np.linspace((ya - y0) / pixel, (yb - y0) / pixel, 400).astype(int),
                                0, height - 1)
                if all(x0 <= v <= x1 for v in (xa, xb)) or all(y0 <= v <= y1 for v in (ya, yb)):
                    image[lines, columns] = (200, 200, 200)
        if args.straps:
            colours = {"M5": (255, 255, 255), "M8": (255, 0, 255), "M9": (0, 0, 0)}
            for strap_net, layer, strap_width, xa, ya, xb, yb in straps:
                if strap_net != net or layer == "M9":
                    continue
                ca, cb = sorted(((xa - x0) / pixel, (xb - x0) / pixel))
                la, lb = sorted(((ya - y0) / pixel, (yb - y0) / pixel))
                half = max(strap_width / 2 / pixel, 0.5)
                if xa == xb:
                    c = int(ca)
                    if 0 <= c < width:
                        lo, hi = max(int(la), 0), min(int(lb), height - 1)
                        if lo <= hi:
                            image[height - 1 - hi:height - lo, max(c - int(half), 0):c + int(half) + 1] = colours[layer]
                else:
                    line = height - 1 - int(la)
                    if 0 <= line < height:
                        lo, hi = max(int(ca), 0), min(int(cb), width - 1)
                        if lo <= hi and layer == "M8":
                            image[max(line - int(half), 0):line + int(half) + 1, lo:hi + 1:3] = colours[layer]
        for bx, by in sources(f"{args.ir}/{net}.tcl"):
            if x0 <= bx <= x1 and y0 <= by <= y1:
                column, line = int((bx - x0) / pixel), height - 1 - int((by - y0) / pixel)
                image[max(line - 2, 0):line + 3, max(column - 2, 0):column + 3] = (255, 255, 255)
                image[max(line - 1, 0):line + 2, max(column - 1, 0):column + 2] = (0, 0, 0)
        drop, wx, wy = worst
        if x0 <= wx <= x1 and y0 <= wy <= y1:
            column, line = int((wx - x0) / pixel), height - 1 - int((wy - y0) / pixel)
            for offset in range(-8, 9):
                for a, b in ((line + offset, column + offset), (line + offset, column - offset)):
                    if 0 <= a < height and 0 <= b < width:
                        image[a, b] = (255, 255, 255)
        panels.append((net, image))
        worst_text.append(f"{net} {100 * drop / SUPPLY:.2f}% AT ({wx:.1f},{wy:.1f})")

    canvas = np.full((height + header + footer, 2 * width + 3 * margin, 3), 40, np.uint8)
    for index, (net, image) in enumerate(panels):
        left = margin + index * (width + margin)
        canvas[header:header + height, left:left + width] = image
        text(canvas, left, 4, net, 2)
        text(canvas, left, 16, worst_text[index], 1 if width < 300 else 2)
    bar_top = header + height + 8
    bar = ramp(np.linspace(0, 1, canvas.shape[1] - 2 * margin))[None, :, :]
    canvas[bar_top:bar_top + 12, margin:canvas.shape[1] - margin] = bar
    for step in range(0, int(args.max) + 1):
        position = margin + int(step / args.max * (canvas.shape[1] - 2 * margin - 1))
        canvas[bar_top + 12:bar_top + 16, position] = (255, 255, 255)
        text(canvas, max(position - 6, 0), bar_top + 18, f"{step}%", 2)
    if args.title:
        text(canvas, margin, bar_top + 34, args.title, 1)

    raw = b"".join(b"\x00" + canvas[row].tobytes() for row in range(canvas.shape[0]))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    head = struct.pack(">IIBBBBB", canvas.shape[1], canvas.shape[0], 8, 2, 0, 0, 0)
    open(args.out, "wb").write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", head) + chunk(b"IDAT", zlib.compress(raw, 9))
                               + chunk(b"IEND", b""))
    print(args.out, " / ".join(worst_text))


if __name__ == "__main__":
    main()
