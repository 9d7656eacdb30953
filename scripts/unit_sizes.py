#!/usr/bin/env python3
"""Cells and registers by unit, from a hierarchical gate netlist."""
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def read_netlist(path):
    modules = {}
    cells = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                cells = modules.setdefault(name, [])
            elif line.startswith("endmodule"):
                cells = None
            elif cells is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    cells.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def matches(name, globs):
    """Only * is special, since instance names hold brackets. A glob that names a generate
    scope (g_bank[*]) takes every instance inside it."""
    return any(re.fullmatch(re.escape(glob).replace(r"\*", ".*") + r"(\..*)?", name)
               for glob in globs)


def leaf(kind, patterns):
    if matches(kind, patterns["macro"]):
        return Counter(macros=1)
    registers = matches(kind, patterns["register"])
    return Counter(cells=1, registers=int(registers))


def count(modules, module, patterns, cache):
    """Leaf cells, registers and macros under one module, its levels below included."""
    if module not in cache:
        total = Counter()
        for kind, _ in modules[module]:
            total += count(modules, kind, patterns, cache) if kind in modules else leaf(kind, patterns)
        cache[module] = total
    return cache[module]


def unit_counts(path, top, units, patterns):
    """Counts of each unit, in the order given, and of the cells in the top level itself."""
    modules = read_netlist(path)
    if top not in modules:
        sys.exit(f"unit_sizes: no module {top} in {path}")
    cache = {}
    members = {name: [] for name, _ in units}
    rest = Counter()
    for kind, instance in modules[top]:
        if kind not in modules:
            rest += leaf(kind, patterns)
            continue
        for name, globs in units:
            if matches(instance, globs):
                members[name].append(count(modules, kind, patterns, cache))
                break
        else:
            sys.exit(f"unit_sizes: instance {instance} of {top} in {path} belongs to no unit")
    for name, found in members.items():
        if not found:
            sys.exit(f"unit_sizes: unit {name} matches no instance in {path}")
    return members, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="LABEL=FILE, one cell column each; registers come from the first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", action="append", default=[],
                        help="NAME=GLOB[,GLOB..] on the top's instance names, in table order")
    parser.add_argument("--register", action="append", default=[], help="register cell glob")
    parser.add_argument("--macro", action="append", default=[], help="macro or block glob")
    parser.add_argument("--title", default=None)
    args = parser.parse_args()

    patterns = {"register": args.register, "macro": args.macro}
    units = []
    for spec in args.unit:
        name, _, globs = spec.partition("=")
        units.append((name, globs.split(",")))
    builds = []
    for spec in args.netlist:
        label, _, path = spec.partition("=")
        builds.append((label, path, *unit_counts(path, args.top, units, patterns)))

    # Table
    header = ["unit", "instances", "count", "registers"] + [f"cells, {label}" for label, *_ in builds]
    rows = []
    for name, globs in units:
        first = builds[0][2][name]
        row = [name, ", ".join(f"``{glob}``" for glob in globs), f"{len(first)}",
               f"{sum(member['registers'] for member in first):,}"]
        row += [f"{sum(member['cells'] for member in build[2][name]):,}" for build in builds]
        rows.append(row)
    rows.append(["rest", f"``{args.top}`` itself", "", f"{builds[0][3]['registers']:,}"]
                + [f"{build[3]['cells']:,}" for build in builds])
    totals = []
    for label, path, members, rest in builds:
        total = sum((member for found in members.values() for member in found), rest)
        totals.append(total)
    rows.append(["sum", "", "", f"{totals[0]['registers']:,}"] + [f"{total['cells']:,}" for total in totals])

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    if args.title:
        print(args.title)
        print()
    print("\n".join(lines))
    print()
    for (label, path, *_), total in zip(builds, totals):
        print(f"{args.top} {label}: {total['cells']} cells, {total['registers']} registers, "
              f"{total['macros']} macros or blocks, from {path}")


if __name__ == "__main__":
    main()
