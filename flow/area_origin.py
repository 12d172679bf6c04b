#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

DEFAULT_LEFS = [
    "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
    "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]

TIE = re.compile(r"__conb_")

# ORIGINS
# Cells that synthesis did not write are told apart by the names that the flow scripts and the
# layout tool's repair commands give them. The first match wins.
PHYSICAL = [
    (re.compile(r"__(fill|decap)_"), "fill and decap", None),
    (re.compile(r"__tapvpwrvgnd_"), "taps", "taps"),
    (TIE, "tie cells", "tie cells"),
    (re.compile(r"__diode_"), "antenna repair", "diodes"),
]
NAMED = [
    (re.compile(r"^[a-z]+_clk_pin\d"), "clock tree", "pin drivers"),
    (re.compile(r"^[a-z]+_clk_entry$"), "clock tree", "entry inverters"),
    (re.compile(r"^[a-z]+_clk_root\d"), "clock tree", "root buffers"),
    (re.compile(r"^[a-z]+_clk_branch\d"), "clock tree", "branch inverters"),
    (re.compile(r"^[a-z]+_clk_leaf_\d"), "clock tree", "leaf drivers"),
    (re.compile(r"^[a-z]+_clk_delay_\d"), "clock tree", "delay cells"),
    (re.compile(r"^[a-z]+_clk_balance_\d"), "clock tree", "balance buffers"),
    (re.compile(r"\.u_cell_copy\d+$"), "clock tree", "gate copies"),
    (re.compile(r"\.u_cell_copy\d+_test_vote$"), "clock tree", "test enable voters of copies"),
    (re.compile(r"^scan_vote_"), "scan insertion", "scan enable voters"),
    (re.compile(r"^scan_enable_\d+_tree_"), "scan insertion", "scan enable buffer trees"),
    (re.compile(r"^scan_(in_buffer_\d+|out_\d+_buffer)$"), "scan insertion", "chain port buffers"),
    (re.compile(r"^(input|output)\d+$"), "placement and setup repair", "port buffers"),
    (re.compile(r"_driver\d*$"), "placement and setup repair", "SRAM pin drivers"),
    (re.compile(r"^load_slew\d+$"), "placement and setup repair", "slew repair buffers"),
    (re.compile(r"^max_cap\d+$"), "placement and setup repair", "capacitance repair buffers"),
    (re.compile(r"^max_length\d+$"), "placement and setup repair", "wire length repair buffers"),
    (re.compile(r"^rebuffer\d+$"), "placement and setup repair", "setup repair buffers"),
    (re.compile(r"^remap\d+$"), "placement and setup repair", "logic remapped by setup repair"),
    (re.compile(r"^(split|gate_copy|clone|wire)\d+$"), "placement and setup repair", "split, cloned and wire buffers"),
    (re.compile(r"^limit_buffer"), "placement and setup repair", "slew buffers after routing"),
    (re.compile(r"^hold\d+$"), "hold repair", "hold buffers"),
    (re.compile(r"^antbuf\d+$"), "antenna repair", "repeaters"),
    (re.compile(r"^antload\d+$"), "antenna repair", "gates with an open output"),
    (re.compile(r"^antenna_buffer_\d+$"), "antenna repair", "buffers before antenna pins"),
]
FLOP = re.compile(r"__s?e?df\w+_\d+$")
SCAN_TWIN = re.compile(r"__s(e?df\w+)_\d+$")
PLAIN_FLOP = re.compile(r"__(e?df\w+)_\d+$")
VOTER = re.compile(r"__maj3_\d+$")
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")

SCAN_ROW = "scan changes (growth)"
RESIZE_ROW = "resized by repair (growth)"
ROW_ORDER = ["flops", SCAN_ROW, "voters (maj3)", "clock gates (sdlclkp)", "other logic", "not named by the flow",
             RESIZE_ROW] + [row for _, _, row in PHYSICAL + NAMED if row] + ["fill", "decap", "macros"]
GROUPS = ["synthesized", "scan insertion", "placement and setup repair", "clock tree", "hold repair",
          "antenna repair", "tie cells", "taps", "other"]
UNCOUNTED = ["fill and decap", "SRAM macros"]


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        current = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                current = words[1]
                macros[current] = {"size": (0.0, 0.0), "block": False}
            elif words[0] == "SIZE" and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "SIZE" and current is not None and macros[current]["size"] == (0.0, 0.0):
                macros[current]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and current is not None and words[1] == "BLOCK":
                macros[current]["block"] = True
            elif words[0] == "END" and len(words) > 1 and words[1] in (current, site):
                current = None
                site = None
    return macros, sites


def read_def(path):
    design = {"components": [], "rows": [], "units": 1000, "die": None}
    with open(path) as handle:
        inside = False
        for line in handle:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    design["components"].append((found.group(1).replace("\\", ""), found.group(2)))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
    if design["die"] is None or not design["components"]:
        sys.exit(f"{path}: no DIEAREA or COMPONENTS")
    return design


def read_netlist(path):
    masters = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\(", open(path).read(), re.M):
        if master not in keywords:
            masters[name.strip().lstrip("\\")] = master
    return masters


def origin(name, master, library, netlist):
    for pattern, group, row in PHYSICAL:
        if pattern.search(master):
            return group, row or pattern.search(master).group(1)
    if library[master]["block"]:
        return "SRAM macros", "macros"
    if netlist is not None and name in netlist:
        synthesized = netlist[name]
        if FLOP.search(synthesized):
            return "synthesized", "flops"
        if VOTER.search(synthesized) and name.endswith(".u_maj"):
            return "synthesized", "voters (maj3)"
        if CLOCK_GATE.search(synthesized):
            return "synthesized", "clock gates (sdlclkp)"
        return "synthesized", "other logic"
    for pattern, group, row in NAMED:
        if pattern.search(name):
            return group, row
    if netlist is None:
        return "synthesized", "not named by the flow"
    return "other", "prefix " + re.sub(r"\d+", "N", name.split(".")[0])


def master_area(library, master):
    return library[master]["size"][0] * library[master]["size"][1]


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def box_area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def stage(path, library, sites, netlist, keepout):
    design = read_def(path)
    units = design["units"]
    counts = collections.Counter()
    areas = collections.Counter()
    rows = {}
    found = set()
    for name, master in design["components"]:
        if master not in library:
            sys.exit(f"{path}: no LEF view of {master} ({name})")
        width, height = library[master]["size"]
        area = width * height

        group, row = origin(name, master, library, netlist)
        rows.setdefault(group, set()).add(row)
        if netlist is not None and name in netlist:
            found.add(name)
        if group != "synthesized":
            counts[(group, row)] += 1
            areas[(group, row)] += area
            continue

        # Synthesized cells count at their netlist master, and the growth since is shown apart. A flop
        # swapped to scan grows to its twin of the same drive (or the next one that exists, as the
        # swap takes it), and any sizing after that counts as repair.
        counts[(group, row)] += 1
        original = netlist[name] if netlist is not None else master
        if original not in library:
            sys.exit(f"no LEF view of {original} (netlist master of {name})")
        base = master_area(library, original)
        areas[(group, row)] += base
        if master == original:
            continue
        plain = PLAIN_FLOP.search(original)
        twin = SCAN_TWIN.search(master)
        sized = base
        if plain and twin and twin.group(1) == plain.group(1):
            prefix = original[:plain.start()] + "__s" + plain.group(1)
            drive = original.rsplit("_", 1)[1]
            scanned = next(f"{prefix}_{size}" for size in (drive, "4", "2", "1", master.rsplit("_", 1)[1])
                           if f"{prefix}_{size}" in library)
            sized = master_area(library, scanned)
            rows[group].add(SCAN_ROW)
            counts[(group, SCAN_ROW)] += 1
            areas[(group, SCAN_ROW)] += sized - base
        if area != sized:
            rows[group].add(RESIZE_ROW)
            counts[(group, RESIZE_ROW)] += 1
            areas[(group, RESIZE_ROW)] += area - sized

    # UTILIZATION
    # Cells and taps over the core less the macros and the keep-out, the core being the extent of
    # the rows. Fill and decap do not count.
    if not design["rows"]:
        sys.exit(f"{path}: no rows")
    row_boxes = []
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        if site not in sites:
            sys.exit(f"{path}: no LEF site {site}")
        site_width, site_height = sites[site]
        width = across * step_x if across > 1 else round(site_width * units)
        height = up * step_y if up > 1 else round(site_height * units)
        row_boxes.append((x, y, x + width, y + height))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    die = design["die"]
    side = round(keepout * units)
    keepout_box = (die[2] - side, die[3] - side, die[2], die[3])
    core_area = box_area(core) / units ** 2
    keepout_area = box_area(clip(keepout_box, core)) / units ** 2
    macro_area = areas[("SRAM macros", "macros")]
    cell_area = sum(area for (group, _), area in areas.items() if group not in UNCOUNTED)
    free = core_area - macro_area - keepout_area
    missing = [name for name in netlist if name not in found] if netlist is not None else []
    missing_area = sum(master_area(library, netlist[name]) for name in missing if not TIE.search(netlist[name]))
    return {
        "path": path, "counts": counts, "areas": areas, "rows": rows, "core": [value / units for value in core],
        "core_area": core_area, "macro_area": macro_area, "keepout_area": keepout_area, "free": free,
        "cell_area": cell_area, "utilization": 100.0 * cell_area / free, "missing": missing, "missing_area": missing_area,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="DEF of each stage")
    parser.add_argument("--netlist", help="synthesized netlist, which tells synthesized cells and their masters")
    parser.add_argument("--lef", action="append", help="technology, cell and macro LEF (repeat)")
    parser.add_argument("--keepout", type=float, default=200.0, help="um, square at the die's NE corner")
    args = parser.parse_args()

    lef_paths = args.lef or [os.path.expandvars(path) for path in DEFAULT_LEFS]
    for path in lef_paths:
        if not os.path.isfile(path):
            sys.exit(f"no LEF {path}")
    library, sites = read_lef(lef_paths)
    netlist = read_netlist(args.netlist) if args.netlist else None
    stages = [stage(path, library, sites, netlist, args.keepout) for path in args.defs]

    # TABLE
    names = [os.path.splitext(os.path.basename(result["path"]))[0] for result in stages]
    order = collections.defaultdict(set)
    for result in stages:
        for group, rows in result["rows"].items():
            order[group] |= rows
    width = 34
    print(f"{'origin':<{width}}" + "".join(f"{name:>22}" for name in names))
    print(f"{'':<{width}}" + "".join(f"{'cells':>9} {'um2':>12}" for _ in names))
    for group in GROUPS + UNCOUNTED:
        if group not in order:
            continue
        print(group + (" (not in the total)" if group in UNCOUNTED else ""))
        for row in sorted(order[group], key=lambda row: (ROW_ORDER.index(row) if row in ROW_ORDER else len(ROW_ORDER), row)):
            line = f"  {row:<{width - 2}}"
            for result in stages:
                count = result["counts"].get((group, row), 0)
                line += f"{count:>9} {result['areas'].get((group, row), 0.0):>12.0f}"
            print(line)
        line = f"  {'subtotal':<{width - 2}}"
        for result in stages:
            keys = [key for key in result["counts"] if key[0] == group and "growth" not in key[1]]
            line += f"{sum(result['counts'][key] for key in keys):>9} "
            line += f"{sum(area for key, area in result['areas'].items() if key[0] == group):>12.0f}"
        print(line)
    line = f"{'total (cells and taps)':<{width}}"
    for result in stages:
        cells = sum(count for key, count in result["counts"].items() if key[0] not in UNCOUNTED and "growth" not in key[1])
        line += f"{cells:>9} {result['cell_area']:>12.0f}"
    print(line)
    print()

    # UTILIZATION
    print(f"{'utilization':<{width}}" + "".join(f"{name:>22}" for name in names))
    for label, key in (("core um2", "core_area"), ("macros um2", "macro_area"), ("keep-out in the core um2", "keepout_area"),
                       ("free core um2", "free"), ("cells and taps um2", "cell_area")):
        print(f"  {label:<{width - 2}}" + "".join(f"{result[key]:>22.0f}" for result in stages))
    print(f"  {'utilization %':<{width - 2}}" + "".join(f"{result['utilization']:>22.1f}" for result in stages))
    for result, name in zip(stages, names):
        core = result["core"]
        print(f"{name}: core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um")
    if netlist is not None:
        print()
        for result, name in zip(stages, names):
            print(f"{name}: {len(result['missing'])} netlist cells are gone ({result['missing_area']:.0f} um2 without ties),"
                  f" such as {result['missing'][0] if result['missing'] else '-'}")
    unknown = sorted({key[1] for result in stages for key in result["counts"] if key[0] == "other"})
    if unknown:
        print(f"cells of no known origin: {' '.join(unknown)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
