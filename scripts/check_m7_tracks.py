"""No top shape on a reserved M7 track, read from a DEF (run with openroad -python)."""
import argparse
import math
import os
import sys

import odb


def layer_boxes(shape_boxes, layer):
    return [box for box in shape_boxes if box.getTechLayer() == layer]


def via_boxes(shape, layer):
    via = shape.getTechVia() or shape.getVia()
    x, y = shape.getViaXY()
    return [odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() == layer]


def wire_shapes(net, layer):
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                found += [("wire", net.getName(), box) for box in via_boxes(shape, layer)]
            elif shape.getTechLayer() == layer:
                # The iterator reuses its shape, so the box is copied.
                found.append(("wire", net.getName(), odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found


def special_shapes(net, layer):
    found = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                found += [("special", net.getName(), box) for box in layer_boxes(sbox.getViaBoxes([]), layer)]
            elif sbox.getTechLayer() == layer:
                found.append(("special", net.getName(), sbox))
    return found


def pin_shapes(block, layer):
    found = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    found.append(("pin", bterm.getName(), box))
    return found


def instance_shapes(block, layer):
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        local = [box for box in master.getObstructions() if box.getTechLayer() == layer]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                local += [box for box in mpin.getGeometry() if box.getTechLayer() == layer]
        transform = inst.getTransform()
        for box in local:
            rect = box.getBox()
            transform.apply(rect)
            found.append(("instance", inst.getName(), rect))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=0.064, help="track pitch of the chip's grid, um")
    parser.add_argument("--offset", type=float, default=0.016, help="first track from the die's left edge, um")
    parser.add_argument("--period", type=int, default=3, help="one track in this many is reserved")
    parser.add_argument("--phase", type=int, default=0, help="index of the first reserved track")
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for path in args.lef + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: {path} is missing")
    for path in args.lef:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), args.def_file)
    if db.getChip() is None:
        sys.exit(f"FAIL: {args.def_file} could not be read")
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(args.layer)
    if layer is None:
        sys.exit(f"FAIL: the technology has no layer {args.layer}")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # A reserved track holds a wire of the layer's least width. A top shape must keep the spacing
    # that the layer's table gives for the wider of the two from that wire.
    pitch = round(args.pitch * dbu)
    period = pitch * args.period
    first = die.xMin() + round(args.offset * dbu) + args.phase * pitch
    half_width = layer.getWidth() // 2
    print(f"{args.layer}: reserved tracks at x = {first / dbu:.3f} + {period / dbu:.3f} * j um, "
          f"{(die.xMax() - first) // period + 1} across the die")

    failures = []
    grid = block.findTrackGrid(layer)
    if grid is None:
        failures.append(("tracks", args.layer, "no track grid"))
    else:
        on_reserved = [x for x in grid.getGridX() if (x - first) % period == 0]
        if on_reserved:
            failures.append(("tracks", args.layer, f"{len(on_reserved)} routing tracks lie on reserved tracks, "
                             f"the first at x = {on_reserved[0] / dbu:.3f} um"))

    shapes = []
    for net in block.getNets():
        shapes += wire_shapes(net, layer)
        shapes += special_shapes(net, layer)
    shapes += pin_shapes(block, layer)
    shapes += instance_shapes(block, layer)

    counts = {}
    for kind, owner, box in shapes:
        counts[kind] = counts.get(kind, 0) + 1
        width = min(box.xMax() - box.xMin(), box.yMax() - box.yMin())
        reach = half_width + layer.getSpacing(max(width, layer.getWidth()))
        low = math.ceil((box.xMin() - reach - first) / period)
        high = math.floor((box.xMax() + reach - first) / period)
        for index in range(low, high + 1):
            track = first + index * period
            if box.xMax() > track - reach and box.xMin() < track + reach:
                failures.append((kind, owner, f"({box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}) "
                                 f"({box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}) within "
                                 f"{reach / dbu:.3f} um of the track at x = {track / dbu:.3f}"))
                break

    for kind in ("pin", "wire", "special", "instance"):
        print(f"{args.layer} {kind} shapes checked: {counts.get(kind, 0)}")
    for kind, owner, text in failures[:args.show]:
        print(f"  {kind} {owner}: {text}")
    if failures:
        print(f"FAIL: {len(failures)} shapes or tracks on reserved {args.layer} tracks")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
