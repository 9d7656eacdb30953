#!/usr/bin/env python3
"""One simulation library of the ASAP7 cells that the netlists use."""
import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end(?:module|primitive)\b", re.S | re.M)
CELL = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--own", action="append", default=[], help="a model of the project's own")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    used = set()
    for path in options.netlist:
        used.update(CELL.findall(pathlib.Path(path).read_text()))
    own = set()
    for path in options.own:
        own.update(name for kind, name, _ in BLOCK.findall(pathlib.Path(path).read_text()) if kind == "module")

    # The kit models its RVT cells only. LVT and SLVT cells have the same function, so each is
    # written as its RVT model under its own name. The project's own models take precedence.
    models = {}
    primitives = {}
    for path in sorted(pathlib.Path(options.kit).glob("asap7sc7p5t_*.v")):
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0).strip())
            elif name.endswith("_ASAP7_75t_R"):
                models.setdefault(name[: -len("R")], match.group(0).strip())

    missing = []
    with open(options.out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for cell in sorted(used - own):
            stem = cell[: cell.rindex("_") + 1]
            if stem not in models:
                missing.append(cell)
                continue
            handle.write(models[stem].replace(stem + "R", cell, 1) + "\n\n")
        handle.write("`endcelldefine\n")
    if missing:
        sys.exit(f"cell_library: no model for {', '.join(missing)}")
    print(f"cell_library: {len(used - own)} cells, {len(primitives)} primitives, {len(used & own)} modelled by the project")


if __name__ == "__main__":
    main()
