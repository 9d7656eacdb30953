#!/usr/bin/env python3
"""Channel widths between the lanes and the lanes' gaps to the die edges, read from a DEF."""
import argparse
import re
import sys


def lane_size(lef_path, master):
    text = open(lef_path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (master, master), text, re.S)
    if not block:
        sys.exit(f"error: {lef_path} has no macro {master}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def read_def(def_path, master):
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND\s+COMPONENTS", text, re.S).group(1)
    lanes = {}
    for entry in components.split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2] != master:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not placed:
            sys.exit(f"error: lane {fields[1]} is not placed")
        lanes[fields[1]] = (float(placed.group(1)) / units, float(placed.group(2)) / units, placed.group(3))
    return die, lanes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="LEF holding the lane macro")
    parser.add_argument("--master", default="rse_lane")
    parser.add_argument("--max-channel", type=float, default=10.0, help="um")
    parser.add_argument("--max-edge-gap", type=float, default=2.0, help="um")
    args = parser.parse_args()

    width, height = lane_size(args.lef, args.master)
    (die_x0, die_y0, die_x1, die_y1), lanes = read_def(args.def_file, args.master)
    if len(lanes) != 4:
        sys.exit(f"FAIL: {len(lanes)} lanes found, 4 expected")

    boxes = {}
    for name, (x, y, orientation) in lanes.items():
        turned = orientation in ("E", "W", "FE", "FW")
        w, h = (height, width) if turned else (width, height)
        boxes[name] = (x, y, x + w, y + h, orientation)
    centre_x = (die_x0 + die_x1) / 2
    centre_y = (die_y0 + die_y1) / 2
    corner = {}
    for name, (x0, y0, x1, y1, _) in boxes.items():
        side = "west" if (x0 + x1) / 2 < centre_x else "east"
        level = "south" if (y0 + y1) / 2 < centre_y else "north"
        if (side, level) in corner:
            sys.exit(f"FAIL: {name} and {corner[side, level]} share the {level}-{side} corner")
        corner[side, level] = name

    failures = 0
    print(f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, lane {width:.3f} x {height:.3f} um")
    print(f"{'lane':10} {'corner':11} {'orient':6} {'edge gap x':>10} {'edge gap y':>10}")
    for (side, level), name in sorted(corner.items(), key=lambda item: item[1]):
        x0, y0, x1, y1, orientation = boxes[name]
        gap_x = x0 - die_x0 if side == "west" else die_x1 - x1
        gap_y = y0 - die_y0 if level == "south" else die_y1 - y1
        marks = ""
        for gap in (gap_x, gap_y):
            if gap < 0 or gap > args.max_edge_gap + 1e-6:
                failures += 1
                marks = "  FAIL"
        print(f"{name:10} {level + '-' + side:11} {orientation:6} {gap_x:10.3f} {gap_y:10.3f}{marks}")

    print(f"{'channel':10} {'width':>10}")
    for side in ("west", "east"):
        north = boxes[corner[side, "north"]]
        south = boxes[corner[side, "south"]]
        channel = north[1] - south[3]
        mark = ""
        if channel < 0 or channel > args.max_channel + 1e-6:
            failures += 1
            mark = "  FAIL"
        print(f"{side:10} {channel:10.3f}{mark}")
    spine = boxes[corner["east", "north"]][0] - boxes[corner["west", "north"]][2]
    print(f"spine width {spine:.3f} um")

    if failures:
        print(f"FAIL: {failures} limits missed (channel at most {args.max_channel} um, "
              f"edge gap at most {args.max_edge_gap} um)")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
