#!/usr/bin/env python3
"""Write the [power] feed points of the sign-off configuration from the met5 straps of a routed DEF."""
import argparse
import re
import sys

BEGIN = "# FEED POINTS (written by flow/power_sources.py from the routed DEF)"
END = "# END OF FEED POINTS"

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("config")
parser.add_argument("--nets", nargs="+", default=["VPWR", "VGND"])
parser.add_argument("--layer", default="met5")
parser.add_argument("--inset", type=float, default=0.8, help="um from each strap end")
parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

# STRAPS
# Each horizontal strap on the layer is a ROUTED or NEW segment with a width and two points.
straps = {}
for net in args.nets:
    found = re.search(r"^\s*- " + re.escape(net) + r"\b(.*?);\s*$", special, re.S | re.M)
    if not found:
        sys.exit(f"{args.def_file}: no special net {net}")
    segments = []
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+)", found.group(1)):
        if layer != args.layer:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if y0 != y1:
            continue
        segments.append((int(y0) / units, min(int(x0), int(x1)) / units, max(int(x0), int(x1)) / units))
    if not segments:
        sys.exit(f"{args.def_file}: {net} has no horizontal {args.layer} strap")
    # Segments that touch on one line form one strap.
    runs = []
    for y, x0, x1 in sorted(segments):
        if runs and runs[-1][0] == y and x0 <= runs[-1][2]:
            runs[-1][2] = max(runs[-1][2], x1)
        else:
            runs.append([y, x0, x1])
    # A strap is fed only at an end on the core's edge, where the top joins it. The straps along a
    # turned macro's supply bars end in the channels beside it.
    left = min(x0 for y, x0, x1 in runs)
    right = max(x1 for y, x0, x1 in runs)
    ends = []
    for y, x0, x1 in runs:
        if x0 - left < 1.0:
            ends.append((x0 + args.inset, y))
        if right - x1 < 1.0:
            ends.append((x1 - args.inset, y))
    fed = len({(y, x0) for y, x0, x1 in runs if x0 - left < 1.0 or right - x1 < 1.0})
    print(f"{net}: {len(runs)} straps, {fed} with an end on the core's edge, {len(ends)} feed points")
    straps[net] = ends

# CONFIGURATION
lines = [BEGIN]
for net in args.nets:
    points = [f'["{args.layer}", {x:.2f}, {y:.2f}]' for x, y in straps[net]]
    lines.append(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        lines.append("  " + ", ".join(points[start:start + 4]) + ",")
    lines[-1] = lines[-1].rstrip(",")
    lines.append("]")
lines.append(END)
block = "\n".join(lines)

config = open(args.config).read()
if BEGIN not in config or END not in config:
    sys.exit(f"{args.config}: no feed point block between '{BEGIN}' and '{END}'")
head, rest = config.split(BEGIN, 1)
_, tail = rest.split(END, 1)
updated = head + block + tail
if args.check:
    if updated != config:
        sys.exit(f"{args.config}: feed points differ from the straps of {args.def_file}")
    print(f"{args.config}: feed points match {args.def_file}")
    sys.exit(0)
open(args.config, "w").write(updated)
print(f"{args.config}: {sum(len(v) for v in straps.values())} feed points")
