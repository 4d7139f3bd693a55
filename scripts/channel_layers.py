#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

import odb  # noqa: E402
from odb_design import plain  # noqa: E402

LAYERS = ("Metal4", "Metal5")
TRUNK_RULE = "clock_trunk"


def fail(message):
    sys.exit(f"channel_layers: FAIL {message}")


def regions(block, core, halo):
    """Strips beside each macro along its long side, up to the next macro or the core edge, as {box: [names]}."""
    macros = [(plain(inst.getName()), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = {}
    for name, box in sorted(macros):
        wide = box.getDX() >= box.getDY()
        low, high = (box.yMin(), box.yMax()) if wide else (box.xMin(), box.xMax())
        low, high = max(low - halo, core[1 if wide else 0]), min(high + halo, core[3 if wide else 2])
        others = [other for _, other in macros if other != box
                  and min(high, other.yMax() if wide else other.xMax()) > max(low, other.yMin() if wide else other.xMin())]
        start, end = (box.xMin(), box.xMax()) if wide else (box.yMin(), box.yMax())
        before = max([other.xMax() if wide else other.yMax() for other in others
                      if (other.xMax() if wide else other.yMax()) <= start] + [core[0 if wide else 1]])
        after = min([other.xMin() if wide else other.yMin() for other in others
                     if (other.xMin() if wide else other.yMin()) >= end] + [core[2 if wide else 3]])
        for side, span in (("west" if wide else "south", (before, start)), ("east" if wide else "north", (end, after))):
            if span[1] <= span[0]:
                continue
            region = (span[0], low, span[1], high) if wide else (low, span[0], high, span[1])
            found.setdefault(region, []).append(f"{name} {side}")
    return found


def capacity(block, layer, region):
    """Tracks of the layer's preferred direction that cross the region, and their total length in dbu."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        return 0, 0
    if layer.getDirection() == "VERTICAL":
        tracks = sum(1 for x in grid.getGridX() if region[0] <= x < region[2])
        return tracks, tracks * (region[3] - region[1])
    tracks = sum(1 for y in grid.getGridY() if region[1] <= y < region[3])
    return tracks, tracks * (region[2] - region[0])


def blocked_tracks(layer, width, spacing):
    """Tracks a wire of this width and spacing takes from minimum-width neighbours, its own included."""
    reach = spacing + (width + layer.getWidth()) / 2
    return 1 + 2 * max(0, math.ceil(reach / layer.getPitch()) - 1)


def inside(piece, region):
    """Length of a piece's long axis within the region, when its centre line lies in the region."""
    x0, y0, x1, y1 = piece
    if x1 - x0 >= y1 - y0:
        middle = (y0 + y1) / 2
        return max(0, min(x1, region[2]) - max(x0, region[0])) if region[1] <= middle < region[3] else 0
    middle = (x0 + x1) / 2
    return max(0, min(y1, region[3]) - max(y0, region[1])) if region[0] <= middle < region[2] else 0


def pieces(block, layers, rules):
    """Metal4 and Metal5 pieces as (class, net name, layer, width, spacing, box), from routed and special wiring."""
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if not box.isVia() and layer.getName() in layers:
                        yield "power", net.getName(), layer, min(box.getDX(), box.getDY()), layer.getSpacing(), \
                            (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            continue
        if net.getWire() is None:
            continue
        rule = net.getNonDefaultRule()
        kind = "trunk" if rule is not None and rule.getName() == TRUNK_RULE else "signal"
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia() or item.getTechLayer().getName() not in layers:
                    continue
                layer = item.getTechLayer()
                spacing = rules[layer.getName()] if kind == "trunk" else layer.getSpacing()
                box = item.getBox()
                yield kind, net.getName(), layer, min(box.dx(), box.dy()), spacing, \
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--report", default="build/own_checks/channel_layers.txt")
    parser.add_argument("--halo", type=float, default=40.0, help="macro halo in um")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        fail(f"no database {args.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"cannot read {args.database}")
    block = database.getChip().getBlock()
    tech = database.getTech()
    micron = block.getDbUnitsPerMicron()
    box = block.getCoreArea()
    core = (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    layers = {name: tech.findLayer(name) for name in LAYERS}
    if None in layers.values():
        fail(f"the technology has no {' or '.join(name for name, layer in layers.items() if layer is None)}")
    trunk_rule = block.findNonDefaultRule(TRUNK_RULE)
    if trunk_rule is None:
        fail(f"the database has no non-default rule {TRUNK_RULE}")
    rules = {name: trunk_rule.getLayerRule(layer).getSpacing() for name, layer in layers.items()}

    found = regions(block, core, round(args.halo * micron))
    if not found:
        fail(f"no macro in {args.database}")
    areas = [(" = ".join(names), region) for region, names in sorted(found.items(), key=lambda item: (item[0][0], -item[0][1]))]
    areas.append(("core", core))

    # usage per area and layer
    usage = {(area, name): {"signal": 0, "trunk": 0, "power": 0, "blocked": 0, "nets": set()}
             for area, _ in areas for name in LAYERS}
    for kind, net, layer, width, spacing, piece in pieces(block, layers, rules):
        for area, region in areas:
            length = inside(piece, region)
            if length <= 0:
                continue
            entry = usage[(area, layer.getName())]
            entry[kind] += length
            entry["blocked"] += length * blocked_tracks(layer, width, spacing)
            if kind == "trunk":
                entry["nets"].add(net)

    lines = [f"Metal4 and Metal5 beside the SRAMs of {args.database}, generated by scripts/channel_layers.py",
             f"strips run along each macro's long side to the next macro or the core edge, {args.halo:g} um halo above "
             "and below; lengths in um",
             "blocked counts each wire by the tracks it takes from minimum-width neighbours, a clock trunk "
             + " and ".join(f"{blocked_tracks(layer, trunk_rule.getLayerRule(layer).getWidth(), rules[name])} on {name}"
                            for name, layer in layers.items()),
             "", f"{'layer':8}{'tracks':>7}{'capacity':>11}{'signal':>10}{'trunk':>9}{'power':>9}{'used %':>8}"
             f"{'blocked %':>10}{'trunks':>7}"]
    empty = []
    for area, region in areas:
        corners = ", ".join(f"{value / micron:.2f}" for value in region)
        lines.append(f"{area}  ({corners})")
        for name, layer in layers.items():
            tracks, total = capacity(block, layer, region)
            entry = usage[(area, name)]
            if total == 0:
                empty.append(f"{area} on {name}")
                lines.append(f"  {name:8}{tracks:5}  no capacity")
                continue
            used = entry["signal"] + entry["trunk"] + entry["power"]
            lines.append(f"  {name:8}{tracks:5}{total / micron:11.0f}{entry['signal'] / micron:10.0f}"
                         f"{entry['trunk'] / micron:9.0f}{entry['power'] / micron:9.0f}{100 * used / total:8.1f}"
                         f"{100 * entry['blocked'] / total:10.1f}{len(entry['nets']):7}")

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {report}")
    if empty:
        fail(f"zero track capacity in {'; '.join(empty)}")


if __name__ == "__main__":
    main()
