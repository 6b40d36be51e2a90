#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed slice against floorplan and scan targets
# ============================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GRID_X = 1.728
GRID_Y = 8.64
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def read_sizes():
    sizes = {}
    for name in os.listdir(LEF_DIR):
        if not name.endswith(".lef"):
            continue
        master = None
        with open(os.path.join(LEF_DIR, name)) as handle:
            for line in handle:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        tracks.setdefault((layer, axis), (float(start) / scale, float(step) / scale))
    components = []
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, status, x, y, orient in re.findall(
            r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|COVER|UNPLACED)"
            r"(?: \( (-?\d+) (-?\d+) \) (\S+))?", body):
        if status == "UNPLACED":
            components.append((name.replace("\\", ""), master, status, None, None, None))
        else:
            components.append((name.replace("\\", ""), master, status,
                               float(x) / scale, float(y) / scale, orient))
    pins = []
    body = text[text.index("\nPINS"):text.index("END PINS")]
    for block in body.split("\n    - ")[1:]:
        name = block.split()[0]
        special = "+ SPECIAL" in block
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not layer or not place:
            pins.append((name, special, None, None, None))
            continue
        x = float(place.group(1)) / scale + (float(layer.group(2)) + float(layer.group(4))) / 2 / scale
        y = float(place.group(2)) / scale + (float(layer.group(3)) + float(layer.group(5))) / 2 / scale
        pins.append((name, special, layer.group(1), x, y))
    return die, tracks, components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", default="age_slice")
    parser.add_argument("--map", required=True, help="bank map JSON of the floorplan")
    parser.add_argument("--settings", required=True, help="the flow's common Tcl settings")
    parser.add_argument("--max-utilization", type=float, default=52.0)
    parser.add_argument("--halo", type=float, nargs=2, default=[1.0, 0.54])
    args = parser.parse_args()

    faults = []
    sizes = read_sizes()
    die, tracks, components, pins = read_def(args.def_path)
    bank_map = json.load(open(args.map))
    limits = tomllib.load(open(os.path.join(ROOT, "signoff", args.level + ".limits.toml"), "rb"))
    settings = open(args.settings).read()

    # Outline on the common grid
    width, height = die[2] - die[0], die[3] - die[1]
    if die[0] != 0 or die[1] != 0 or not on_grid(width, GRID_X) or not on_grid(height, GRID_Y):
        faults.append("die %.3f x %.3f um is off the %.3f x %.3f um grid" % (width, height, GRID_X, GRID_Y))

    # Macros: grid, row, column order and orientation
    macro = bank_map["macro"]
    macros = {name: (x, y, orient) for name, master, status, x, y, orient in components if master == macro}
    if len(macros) != len(bank_map["banks"]):
        faults.append("%d %s placed, bank map has %d" % (len(macros), macro, len(bank_map["banks"])))
    columns = {}
    for bank in bank_map["banks"]:
        found = [name for name in macros if re.search(r"(^|[./])%s[./]" % bank["instance"], name)]
        if len(found) != 1:
            faults.append("bank %d: %d instances match %s" % (bank["bank"], len(found), bank["instance"]))
            continue
        x, y, orient = macros[found[0]]
        expected_orient = {"R0": "N", "MY": "FN"}[bank["orient"]]
        if orient != expected_orient:
            faults.append("%s is %s, not %s" % (found[0], orient, expected_orient))
        if not (on_grid(x, GRID_X) and on_grid(y, GRID_Y)):
            faults.append("%s origin (%.3f, %.3f) is off the grid" % (found[0], x, y))
        macro_height = sizes[macro][1]
        if bank["row"] == "south" and y != 0:
            faults.append("%s is not on the south core edge" % found[0])
        if bank["row"] == "north" and height - (y + macro_height) >= GRID_Y:
            faults.append("%s stands %.2f um below the north edge" % (found[0], height - y - macro_height))
        columns.setdefault(bank["column"], set()).add(x)
    ordered = [min(columns[key]) for key in sorted(columns)]
    if ordered != sorted(ordered) or any(len(xs) != 1 for xs in columns.values()):
        faults.append("macro columns are out of order or split: %s" % columns)

    # Keep-outs and utilization
    core_area = width * height
    macro_area = 0.0
    cell_area = 0.0
    halo_x, halo_y = args.halo
    keep_outs = []
    for name, (x, y, orient) in macros.items():
        w, h = sizes[macro]
        keep_outs.append((x - halo_x, y - halo_y, x + w + halo_x, y + h + halo_y))
        macro_area += w * h
    unscanned = []
    unplaced = []
    intruders = []
    for name, master, status, x, y, orient in components:
        if master == macro:
            continue
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        if master not in sizes:
            faults.append("no size known for %s" % master)
            continue
        w, h = sizes[master]
        if not master.startswith(("FILLER", "DECAP")):
            cell_area += w * h
        if re.match(r"(DFF|DHL|DLL)", master):
            unscanned.append(name)
        for left, bottom, right, top in keep_outs:
            if x < right and x + w > left and y < top and y + h > bottom:
                intruders.append(name)
                break
    utilization = 100.0 * cell_area / (core_area - macro_area)
    if utilization > args.max_utilization:
        faults.append("utilization %.1f%% is over %.1f%%" % (utilization, args.max_utilization))
    if unplaced:
        faults.append("%d cells unplaced, such as %s" % (len(unplaced), unplaced[0]))
    if intruders:
        faults.append("%d cells inside macro keep-outs, such as %s" % (len(intruders), intruders[0]))

    # Scan
    if unscanned:
        faults.append("%d flops without scan, such as %s" % (len(unscanned), unscanned[0]))

    # Pins: sides and tracks
    top_layer = limits["routing"]["top_layer"]
    top_number = int(top_layer[1:])
    for name, special, layer, x, y in pins:
        if layer is None:
            faults.append("pin %s is not placed" % name)
            continue
        if int(layer[1:]) > top_number:
            faults.append("pin %s on %s, above %s" % (name, layer, top_layer))
        if special:
            continue
        if name.startswith("link_"):
            if abs(x - die[0]) > 0.1:
                faults.append("pin %s is not on the link (west) edge" % name)
        elif abs(x - die[2]) > 0.1:
            faults.append("pin %s is not on the spine (east) edge" % name)
        start, step = tracks.get((layer, "Y"), (None, None))
        if start is None or not on_grid(y - start, step):
            faults.append("pin %s at y %.3f is off the %s tracks" % (name, y, layer))

    # Routing layers of the flow
    found = re.search(r"%s\s+\{signal M\d+-M(\d+) clock M\d+-M(\d+)\}" % args.level, settings)
    if not found:
        faults.append("no routing layers for %s in %s" % (args.level, args.settings))
    elif max(int(found.group(1)), int(found.group(2))) > top_number:
        faults.append("%s routes above %s in %s" % (args.level, top_layer, args.settings))

    print("%-22s %10.1f %%" % ("utilization", utilization))
    print("%-22s %10.1f um2" % ("cell area", cell_area))
    print("%-22s %10d" % ("macros", len(macros)))
    print("%-22s %10d" % ("pins", len(pins)))
    for fault in faults[:40]:
        print("FAIL " + fault)
    if len(faults) > 40:
        print("FAIL ... and %d more" % (len(faults) - 40))
    print("floorplan check: %s" % ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
