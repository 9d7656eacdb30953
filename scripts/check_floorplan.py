#!/usr/bin/env python3
"""Holds a placed lane DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

EDGE_TOLERANCE = 0.5
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\b.*?^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(0)
    return found


def statements(block):
    body = block.split(";", 1)[1] if block.startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")) else block
    for part in re.split(r";\s*\n", body):
        part = part.strip()
        if part.startswith("- "):
            yield part[2:]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for item in statements(parts["COMPONENTS"]):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        components[words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in statements(parts["PINS"]):
        name = item.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", item)
        pins[name] = {
            "layers": [layer[0] for layer in layers],
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "use": re.search(r"\+ USE (\S+)", item).group(1) if "+ USE" in item else "SIGNAL",
        }

    nets = {}
    for item in statements(parts["NETS"]):
        name = item.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+", 1)[0])

    wiring = set()
    for key in ("NETS", "SPECIALNETS"):
        wiring.update(re.findall(r"(?:ROUTED|NEW) (\S+)", parts.get(key, "")))

    blockages = []
    for item in statements(parts.get("BLOCKAGES", "BLOCKAGES 0 ;\nEND BLOCKAGES")):
        if item.startswith("PLACEMENT") and "+ SOFT" not in item and "+ COMPONENT" not in item:
            box = [float(v) / units for v in re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item).groups()]
            blockages.append(box)

    return {"die": die, "components": components, "pins": pins, "nets": nets, "wiring": wiring, "blockages": blockages}


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return [x, y, x + width, y + height]


# Boxes that only touch do not overlap; coordinates are sums of floats, so a nanometre is
# allowed for their rounding.
ROUNDING = 1e-3


def overlap(a, b):
    return (a[0] < b[2] - ROUNDING and b[0] < a[2] - ROUNDING
            and a[1] < b[3] - ROUNDING and b[1] < a[3] - ROUNDING)


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def trace_chains(design, masters, ports):
    """Follows each scan_in pin through buffers, inverters and SI pins to its scan_out pin."""
    sinks = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            sinks.setdefault(net, []).append((owner, pin))
            net_of[(owner, pin)] = net

    chains = []
    for index in range(ports):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        flops = 0
        inversions = 0
        ending = None
        frontier = [(start, 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            following = []
            for owner, pin in sinks.get(net, []):
                if owner == "PIN":
                    if pin == f"scan_out[{index}]":
                        ending = parity
                    continue
                master = design["components"].get(owner, {}).get("master", "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    flops += 1
                    following.append((net_of.get((owner, "QN")), parity + 1))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    following.append((net_of.get((owner, "Y")), parity + (1 if INVERTER.match(master) else 0)))
            frontier.extend(following)
        chains.append({"index": index, "flops": flops, "closed": ending is not None,
                       "inverting": bool(ending % 2) if ending is not None else None})
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the cells and macros")
    parser.add_argument("--chains", type=int, default=16, help="scan chains of the level")
    parser.add_argument("--longest-chain", type=int, default=1000)
    parser.add_argument("--utilization", type=float, default=52.0, help="planned utilization, percent")
    parser.add_argument("--utilization-band", type=float, default=5.0, help="allowed distance from the plan, points")
    parser.add_argument("--pin-edge", default="east", choices=["north", "south", "east", "west"])
    parser.add_argument("--top-layer", default="M5")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    misses = []

    def report(name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name:13} {text}")
        if not ok:
            misses.append(name)

    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        print(f"no LEF for {', '.join(missing[:5])}")
        return 2

    # Utilization: standard cells with taps over the core less the macros
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    cells = {name: c for name, c in design["components"].items() if name not in macros}
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells.values())
    utilization = 100.0 * cell_area / (core_area - macro_area)
    report("utilization", abs(utilization - arguments.utilization) <= arguments.utilization_band,
           f"{utilization:.1f}% ({cell_area:.0f} um2 of cells and taps in {core_area - macro_area:.0f} um2), "
           f"plan {arguments.utilization:.0f}% within {arguments.utilization_band:.0f} points")

    # Macros: fixed, inside the core, apart, and only R0 or MY (DEF N or FN)
    bad = []
    boxes = {name: box_of(c, masters) for name, c in macros.items() if c["at"]}
    for name, component in macros.items():
        if component["status"] != "FIXED" or component["orient"] not in ("N", "FN"):
            bad.append(f"{name} {component['status']} {component['orient']}")
        elif not inside(boxes[name], core):
            bad.append(f"{name} outside the core")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlap(boxes[names[first]], boxes[names[second]]):
                bad.append(f"{names[first]} overlaps {names[second]}")
    report("macros", not bad and macros, f"{len(macros)} macros, fixed, R0 or MY" if not bad else "; ".join(bad[:4]))

    # Keep-outs: no cell within the halo of a macro, none in a blocked pocket
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = [[b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y] for b in boxes.values()]
    intruders = []
    for name, component in cells.items():
        if component["at"] is None:
            intruders.append(f"{name} unplaced")
            continue
        if masters[component["master"]]["class"] == "CORE WELLTAP":
            continue
        box = box_of(component, masters)
        if any(overlap(box, zone) for zone in keepouts + design["blockages"]):
            intruders.append(name)
    report("keep-outs", not intruders,
           f"{halo_x:g} by {halo_y:g} um around {len(boxes)} macros and {len(design['blockages'])} pockets"
           + (f": {len(intruders)} cells inside, first {intruders[0]}" if intruders else " are clear"))

    # Pins: every signal pin on the planned edge, every supply pin on the top layer
    die = design["die"]
    off_edge = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {arguments.top_layer}:
                off_edge.append(f"{name} on {sorted(set(pin['layers']))}")
            continue
        if pin["at"] is None:
            off_edge.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        edge = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        if edge[arguments.pin_edge] > EDGE_TOLERANCE:
            nearest = min(edge, key=edge.get)
            off_edge.append(f"{name} on the {nearest} edge")
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report("pin sides", not off_edge,
           f"{signal_pins} signal pins on the {arguments.pin_edge} edge, supplies on {arguments.top_layer}"
           if not off_edge else "; ".join(off_edge[:4]))

    # Scan chains: the planned count, each closed and no longer than the limit
    chains = trace_chains(design, masters, arguments.chains)
    flops = sum(1 for c in cells.values() if SCAN_FLOP.match(c["master"]))
    chained = sum(chain["flops"] for chain in chains)
    broken = [c["index"] for c in chains if not c["closed"] or c["flops"] == 0]
    longest = max((c["flops"] for c in chains), default=0)
    inverting = [c["index"] for c in chains if c["inverting"]]
    report("chains", not broken and longest <= arguments.longest_chain and chained == flops and not inverting,
           f"{len(chains)} chains, {chained} of {flops} scan flops, longest {longest} (limit {arguments.longest_chain})"
           + (f", open: {broken}" if broken else "") + (f", inverting: {inverting}" if inverting else ""))

    # Routing layers: settings and every wire or pin at or below the top layer
    limit = LAYERS.index(arguments.top_layer)
    used = {layer for layer in design["wiring"] if layer in LAYERS}
    used.update(layer for pin in design["pins"].values() for layer in pin["layers"])
    above = sorted(layer for layer in used if LAYERS.index(layer) > limit)
    setting = settings.get("MAX_ROUTING_LAYER", "")
    report("layers", not above and setting == arguments.top_layer,
           f"routing to {setting}, shapes on {', '.join(sorted(used, key=LAYERS.index))}"
           + (f", above {arguments.top_layer}: {above}" if above else ""))

    print(f"{'floorplan check passed' if not misses else 'floorplan check failed: ' + ', '.join(misses)}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
