#!/usr/bin/env python3
"""Draw a placed DEF with its global-route overflow as a PNG (needs ImageMagick's convert)."""
import argparse
import re
import subprocess
import sys

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("congestion_report")
parser.add_argument("png")
parser.add_argument("--macro", default="sky130_sram_1kbyte_1rw1r_32x256_8")
parser.add_argument("--macro-size", type=float, nargs=2, default=[479.78, 397.5])
parser.add_argument("--pixel", type=float, default=4.0, help="um per pixel")
args = parser.parse_args()

# DEF
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
side = int(max(die[2], die[3]) / args.pixel) + 1
density = [[0.0] * side for _ in range(side)]
macros = []
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    x = int(x) / units
    y = int(y) / units
    if master == args.macro:
        width, height = args.macro_size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, x, y, x + width, y + height))
        continue
    if "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
        continue
    column = min(side - 1, int(x / args.pixel))
    row = min(side - 1, int(y / args.pixel))
    density[row][column] += 1.0
if not macros:
    sys.exit(f"no instance of {args.macro} in {args.def_file}")

# OVERFLOW
overflow = [[0] * side for _ in range(side)]
block = None
for line in open(args.congestion_report):
    found = re.search(r"capacity:(\d+) usage:(\d+)", line)
    if found:
        block = int(found.group(2)) - int(found.group(1))
        continue
    found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if found and block is not None:
        x0, y0, x1, y1 = (float(v) for v in found.groups())
        for row in range(int(y0 / args.pixel), min(side, int(y1 / args.pixel) + 1)):
            for column in range(int(x0 / args.pixel), min(side, int(x1 / args.pixel) + 1)):
                overflow[row][column] = max(overflow[row][column], block)
        block = None

# IMAGE
# Cells are shades of grey by count per pixel, macros green, overflow red by tracks lacking.
peak = max(max(row) for row in density) or 1.0
pixels = bytearray()
for row in reversed(range(side)):
    y = (row + 0.5) * args.pixel
    for column in range(side):
        x = (column + 0.5) * args.pixel
        shade = 255 - int(200 * min(1.0, density[row][column] / (0.6 * peak)))
        colour = (shade, shade, shade)
        for name, mx0, my0, mx1, my1 in macros:
            if mx0 <= x < mx1 and my0 <= y < my1:
                colour = (150, 210, 150)
        if overflow[row][column] > 0:
            level = min(1.0, overflow[row][column] / 10.0)
            colour = (255, int(180 * (1 - level)), int(180 * (1 - level)))
        pixels += bytes(colour)
header = f"P6 {side} {side} 255\n".encode()
subprocess.run(["convert", "ppm:-", args.png], input=header + bytes(pixels), check=True)
print(f"{args.png}: {len(macros)} macros, die {die[2]:.0f} um, {args.pixel} um per pixel")
