#!/usr/bin/env python3
"""Count the global router's guides on one layer that cross vertical lines, per band of y.

Usage: guide_crossings.py GUIDE DEF LAYER X_UM[,X_UM...] [--band UM] [--from Y_UM] [--to Y_UM]

GUIDE is the route guide file that global routing writes (per net: the net's name, a line
'(', one 'x1 y1 x2 y2 layer' line per guide box in database units, a line ')'). DEF gives the
database units per micron. A guide box on LAYER crosses the line x = X when x1 < X < x2. The
count is given per band of y (by the box's lower edge), per line, and in total.

Any line of the guide file that does not parse, a missing DEF unit line, or a layer with no
guide box ends the run with exit status 2.
"""
import re
import sys
from collections import defaultdict


def die(msg):
    print(f"guide_crossings: {msg}", file=sys.stderr)
    sys.exit(2)


def main(argv):
    args = argv[1:]
    opts = {"--band": 5.0, "--from": None, "--to": None}
    pos = []
    i = 0
    while i < len(args):
        if args[i] in opts:
            if i + 1 >= len(args):
                die(f"{args[i]} needs a value")
            opts[args[i]] = float(args[i + 1])
            i += 2
        else:
            pos.append(args[i])
            i += 1
    if len(pos) != 4:
        die("usage: guide_crossings.py GUIDE DEF LAYER X_UM[,X_UM...] [--band UM] [--from Y] [--to Y]")
    guide, deffile, layer, xs = pos
    try:
        xs = [float(x) for x in xs.split(",")]
    except ValueError:
        die(f"bad x list {xs!r}")

    dbu = None
    with open(deffile) as f:
        for line in f:
            m = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if m:
                dbu = int(m.group(1))
                break
    if dbu is None:
        die(f"{deffile}: no UNITS DISTANCE MICRONS line")

    band = opts["--band"]
    counts = defaultdict(lambda: defaultdict(int))
    boxes_on_layer = 0
    state = "name"
    with open(guide) as f:
        for n, raw in enumerate(f, 1):
            line = raw.strip()
            if not line:
                continue
            if state == "name":
                if line in ("(", ")"):
                    die(f"{guide}:{n}: expected a net name, got {line!r}")
                state = "open"
            elif state == "open":
                if line != "(":
                    die(f"{guide}:{n}: expected '(', got {line!r}")
                state = "box"
            else:
                if line == ")":
                    state = "name"
                    continue
                parts = line.split()
                if len(parts) != 5:
                    die(f"{guide}:{n}: unparsed line {line!r}")
                try:
                    x1, y1, x2, y2 = (int(p) / dbu for p in parts[:4])
                except ValueError:
                    die(f"{guide}:{n}: unparsed line {line!r}")
                if parts[4] != layer:
                    continue
                boxes_on_layer += 1
                if opts["--from"] is not None and y1 < opts["--from"]:
                    continue
                if opts["--to"] is not None and y1 >= opts["--to"]:
                    continue
                for x in xs:
                    if x1 < x < x2:
                        counts[x][int(y1 // band)] += 1
    if state != "name":
        die(f"{guide}: ends inside a net")
    if boxes_on_layer == 0:
        die(f"{guide}: no guide box on {layer}")

    bands = sorted({b for x in xs for b in counts[x]}, reverse=True)
    print("y band (um)      " + "".join(f"  x={x:<9.3f}" for x in xs))
    for b in bands:
        print(f"{b * band:7.1f}-{(b + 1) * band:7.1f}  " + "".join(f"  {counts[x][b]:<11d}" for x in xs))
    print("total            " + "".join(f"  {sum(counts[x].values()):<11d}" for x in xs))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except OSError as error:
        die(str(error))
