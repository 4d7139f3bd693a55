#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy as np
import odb

# the statement of work (Technology change) and the specification (Clock plan)
TRUNK_LAYERS = ("Metal4", "Metal5")
WIDTH_FACTOR = 2.0
SPACING_FACTOR = 2.0
TRUNK_RULE = "clock_trunk"
# Trunks may leave Metal4 and Metal5 only in the via stacks to their pins. The router also draws short jogs there,
# so a lower-layer piece counts as pin access while it stays within one row height of a cell on the net (of the pin
# itself for a macro or a port).
PIN_ACCESS_UM = 3.78
# spacing search buckets; long straps and macro obstructions are filed in every bucket they cross
BUCKET_UM = 20.0


def setting(name):
    """A setting of the flow, from make's environment or else from the flow's configuration."""
    if name in os.environ:
        return os.environ[name]
    rule = f"show:\n\t@echo $({name})\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/config.mk", "-f", "-", "show"],
                            input=rule, capture_output=True, text=True)
    if result.returncode or not result.stdout.strip():
        sys.exit(f"{Path(sys.argv[0]).stem}: FAIL cannot read {name} from flow/config.mk")
    return result.stdout.strip()


def lef_widths(path):
    """Minimum width of each routing layer of the technology LEF, in um."""
    text = Path(path).read_text()
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if re.search(r"TYPE\s+ROUTING", body) and width:
            widths[name] = float(width[1])
    return widths


def lef_spacings(path):
    """Minimum spacing of each routing layer of the technology LEF (the narrowest entry of a spacing table), in um."""
    text = Path(path).read_text()
    spacings = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        spacing = (re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
                   or re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.S))
        if re.search(r"TYPE\s+ROUTING", body) and spacing:
            spacings[name] = float(spacing[1])
    return spacings


def rule_spacings(block):
    """Spacing of the block's clock trunk rule on each trunk layer that it names, in dbu, or None without the rule."""
    rule = block.findNonDefaultRule(TRUNK_RULE)
    if rule is None:
        return None
    tech = block.getDb().getTech()
    layer_rules = {name: rule.getLayerRule(tech.findLayer(name)) for name in TRUNK_LAYERS}
    return {name: layer_rule.getSpacing() for name, layer_rule in layer_rules.items() if layer_rule is not None}


def clock_gates(path):
    """Cells of a Liberty file that are integrated clock gates."""
    text = Path(path).read_text(errors="replace")
    starts = [(match.start(), match[1]) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    gates = set()
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        if "clock_gating_integrated_cell" in text[start:end]:
            gates.add(name)
    return gates


def clock_network(block, ports, gates):
    """Nets from the clock ports to the clock pins of registers and macros: {net name: (net, loads that are not sinks)}."""
    network, pending = {}, []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"check_clock_trunks: FAIL clock port {name} is missing")
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in network:
            continue
        onward = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if master.isBlock() or (master.isSequential() and master.getName() not in gates):
                continue
            onward.append(iterm)
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
        network[net.getName()] = (net, onward)
    return network


def access_boxes(block, net):
    boxes = [iterm.getBBox() if iterm.getInst().getMaster().isBlock() else iterm.getInst().getBBox()
             for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for bterm in net.getBTerms()]
    return [tuple(block.dbuToMicrons(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())) for box in boxes]


def near(box, places):
    return any(box[0] >= place[0] - PIN_ACCESS_UM and box[1] >= place[1] - PIN_ACCESS_UM
               and box[2] <= place[2] + PIN_ACCESS_UM and box[3] <= place[3] + PIN_ACCESS_UM for place in places)


def wire_shapes(block, net):
    """Wire pieces of a routed net as (layer, width, length, box), and its via count."""
    pieces, vias = [], 0
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                vias += 1
                continue
            box = item.getBox()
            corners = tuple(block.dbuToMicrons(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            width = block.dbuToMicrons(min(box.dx(), box.dy()))
            length = block.dbuToMicrons(max(box.dx(), box.dy()))
            pieces.append((item.getTechLayer().getName(), width, length, corners))
    return pieces, vias


def via_boxes(via, layers, cache):
    """Boxes of a via on the given layers, relative to its origin, as (layer, x0, y0, x1, y1) in dbu."""
    key = (type(via).__name__, via.getName())
    if key not in cache:
        cache[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in via.getBoxes()
                      if box.getTechLayer() is not None and box.getTechLayer().getName() in layers]
    return cache[key]


def wire_patches(wire):
    """Patches of a routed wire (the detailed router's minimum area rectangles), which the path iterator leaves out,
    as (layer, x0, y0, x1, y1) in dbu. A patch is stored as four offsets from the point before it."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points, point, found = {}, None, []
    while True:
        code = decoder.next()
        if code == decoder.END_DECODE:
            return found
        if code == decoder.POINT:
            point = decoder.getPoint()[:2]
            points[decoder.getJunctionId()] = point
        elif code == decoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
            points[decoder.getJunctionId()] = point
        elif code in (decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            point = points[decoder.getJunctionValue()]
        elif code in (decoder.VIA, decoder.TECH_VIA):
            points[decoder.getJunctionId()] = point
        elif code == decoder.RECT:
            index = decoder.getJunctionId()
            x0, y0, x1, y1 = (wire.getData(index + step) for step in range(4))
            found.append((decoder.getLayer().getName(), point[0] + min(x0, x1), point[1] + min(y0, y1),
                          point[0] + max(x0, x1), point[1] + max(y0, y1)))


def master_shapes(master, layers):
    """Obstructions and pin shapes of a master on the given layers, as (layer, terminal or None, x0, y0, x1, y1)."""
    found = [(box.getTechLayer().getName(), None, box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for box in master.getObstructions()
             if box.getTechLayer() is not None and box.getTechLayer().getName() in layers]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            found += [(box.getTechLayer().getName(), mterm.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in mpin.getGeometry()
                      if box.getTechLayer() is not None and box.getTechLayer().getName() in layers]
    return found


def placed(transform, x0, y0, x1, y1):
    corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
    for corner in corners:
        transform.apply(corner)
    xs, ys = [corner.getX() for corner in corners], [corner.getY() for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def layer_shapes(block, layers, trunk_ids, clock_ids):
    """Every shape on the given layers as {layer: [(x0, y0, x1, y1, owner, net id)]} in dbu, with the owners as
    (name, kind), and the trunk nets' own pieces as {net id: [(layer, piece, box)]}, a piece being a wire, a via
    enclosure or a patch."""
    shapes = {layer: [] for layer in layers}
    owners, pieces, vias = [], {}, {}

    def owner(name, kind):
        owners.append((name, kind))
        return len(owners) - 1

    # wires and special wires
    for net in block.getNets():
        net_id = net.getId()
        wire, swires = net.getWire(), net.getSWires()
        if wire is None and not swires:
            continue
        if net.getSigType() in ("POWER", "GROUND"):
            index = owner(f"power grid {net.getName()}", "power grid")
        elif net_id in trunk_ids:
            index = owner(net.getName(), "trunk")
        elif net_id in clock_ids or net.getSigType() == "CLOCK":
            index = owner(net.getName(), "clock")
        else:
            index = owner(net.getName(), "signal")
        own = pieces.setdefault(net_id, []) if net_id in trunk_ids else None
        for swire in swires:
            for sbox in swire.getWires():
                if sbox.isVia():
                    x, y = sbox.getViaXY()
                    for layer, x0, y0, x1, y1 in via_boxes(sbox.getTechVia() or sbox.getBlockVia(), layers, vias):
                        shapes[layer].append((x + x0, y + y0, x + x1, y + y1, index, net_id))
                elif sbox.getTechLayer().getName() in layers:
                    shapes[sbox.getTechLayer().getName()].append(
                        (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(), index, net_id))
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    x, y = shape.point.getX(), shape.point.getY()
                    for layer, x0, y0, x1, y1 in via_boxes(item.getTechVia() or item.getVia(), layers, vias):
                        box = (x + x0, y + y0, x + x1, y + y1)
                        shapes[layer].append(box + (index, net_id))
                        if own is not None:
                            own.append((layer, "via", box))
                    continue
                layer = item.getTechLayer().getName()
                if layer in layers:
                    box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                    shapes[layer].append(box + (index, net_id))
                    if own is not None:
                        own.append((layer, "wire", box))
        for layer, *box in wire_patches(wire):
            if layer in layers:
                shapes[layer].append(tuple(box) + (index, net_id))
                if own is not None:
                    own.append((layer, "patch", tuple(box)))

    # macro obstructions and pins
    cache = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in cache:
            cache[master.getName()] = master_shapes(master, layers)
        if not cache[master.getName()]:
            continue
        transform = inst.getTransform()
        blocked = owner(f"obstruction of {inst.getName()}", "obstruction")
        terminals = {}
        for layer, terminal, x0, y0, x1, y1 in cache[master.getName()]:
            if terminal is None:
                shapes[layer].append(placed(transform, x0, y0, x1, y1) + (blocked, -1))
                continue
            if terminal not in terminals:
                net = inst.findITerm(terminal).getNet()
                terminals[terminal] = (owner(f"pin {terminal} of {inst.getName()}", "macro pin"),
                                       net.getId() if net is not None else -1)
            shapes[layer].append(placed(transform, x0, y0, x1, y1) + terminals[terminal])

    # block pins
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes() if box.getTechLayer().getName() in layers]
        if boxes:
            index = owner(f"port {bterm.getName()}", "block pin")
            net_id = bterm.getNet().getId() if bterm.getNet() is not None else -1
            for box in boxes:
                shapes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), index, net_id))

    # metal fill
    for fill in block.getFills():
        layer = fill.getTechLayer().getName()
        if layer in layers:
            box = fill.getRect()
            shapes[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), owner("fill", "fill"), -1))
    return shapes, owners, pieces


class BucketGrid:
    """Shapes of one layer filed in square buckets, each shape in every bucket that it crosses."""

    def __init__(self, rows, size):
        table = np.array(rows, dtype=np.int64).reshape(-1, 6)
        self.boxes, self.owners, self.nets = table[:, :4], table[:, 4], table[:, 5]
        self.size = size
        low, high = table[:, :2] // size, table[:, 2:4] // size
        buckets = {}
        for index, (bx0, by0, bx1, by1) in enumerate(np.hstack([low, high]).tolist()):
            for bx in range(bx0, bx1 + 1):
                for by in range(by0, by1 + 1):
                    buckets.setdefault((bx, by), []).append(index)
        self.buckets = {key: np.array(value, dtype=np.int64) for key, value in buckets.items()}

    def closer(self, box, spacing, net_id):
        """{owner: distance} of the shapes of other nets nearer to box than spacing, the nearest for each owner,
        edge to edge in dbu (0 for touching or overlapping shapes)."""
        x0, y0, x1, y1 = box
        found = [self.buckets[(bx, by)]
                 for bx in range((x0 - spacing) // self.size, (x1 + spacing) // self.size + 1)
                 for by in range((y0 - spacing) // self.size, (y1 + spacing) // self.size + 1)
                 if (bx, by) in self.buckets]
        if not found:
            return {}
        index = np.unique(np.concatenate(found))
        boxes = self.boxes[index]
        dx = np.maximum(0, np.maximum(boxes[:, 0] - x1, x0 - boxes[:, 2]))
        dy = np.maximum(0, np.maximum(boxes[:, 1] - y1, y0 - boxes[:, 3]))
        squared = dx * dx + dy * dy
        hit = (squared < spacing * spacing) & (self.nets[index] != net_id)
        nearest = {}
        for owner, distance in zip(self.owners[index][hit].tolist(), np.sqrt(squared[hit]).tolist()):
            nearest[owner] = min(distance, nearest.get(owner, distance))
        return nearest


def spacing_survey(block, trunks, spacing, clock_nets=()):
    """Spacing of the trunk nets' pieces on the rule's layers against every other shape there. Returns the misses
    {net name: [(layer, piece, box, neighbour, kind, distance)]} in um, and the counts of pieces checked and of
    pieces exempt as pin access."""
    layers = tuple(spacing)
    trunk_ids = {net.getId() for net in trunks}
    clock_ids = {net.getId() for net in clock_nets}
    shapes, owners, pieces = layer_shapes(block, layers, trunk_ids, clock_ids)
    size = int(round(BUCKET_UM * block.getDbUnitsPerMicron()))
    grids = {layer: BucketGrid(rows, size) for layer, rows in shapes.items()}
    misses, checked, exempt = {}, 0, 0
    for net in trunks:
        own = pieces.get(net.getId(), [])
        places = access_boxes(block, net)
        wires = [(layer, box) for layer, piece, box in own if piece == "wire"]
        for layer, piece, box in own:
            # an enclosure or patch inside the net's own wire is no nearer to anything than the wire
            if piece != "wire" and any(layer == other and box[0] >= wire[0] and box[1] >= wire[1]
                                      and box[2] <= wire[2] and box[3] <= wire[3] for other, wire in wires):
                continue
            box_um = tuple(block.dbuToMicrons(value) for value in box)
            if near(box_um, places):
                exempt += 1
                continue
            checked += 1
            for owner, distance in sorted(grids[layer].closer(box, spacing[layer], net.getId()).items(),
                                          key=lambda item: item[1]):
                name, kind = owners[owner]
                misses.setdefault(net.getName(), []).append(
                    (layer, piece, box_um, name, kind, distance / block.getDbUnitsPerMicron()))
    return misses, checked, exempt


def spacing_misses(block, trunks, spacing=None, clock_nets=()):
    """Pieces of the trunk nets closer than the trunk rule's spacing to another shape on their layer, by net:
    {net name: [(layer, piece, box, neighbour, neighbour kind, distance)]}, lengths in um, a piece being 'wire', 'via'
    or 'patch'. The spacing {layer: dbu} defaults to the block's clock trunk rule on the trunk layers."""
    if spacing is None:
        rule = rule_spacings(block)
        if rule is None or any(layer not in rule for layer in TRUNK_LAYERS):
            sys.exit(f"check_clock_trunks: FAIL the database has no {TRUNK_RULE} rule on {' and '.join(TRUNK_LAYERS)}")
        spacing = {layer: rule[layer] for layer in TRUNK_LAYERS}
    return spacing_survey(block, trunks, spacing, clock_nets)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--report", help="default: build/own_checks/clock_trunks/NAME.rpt")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tech-lef")
    parser.add_argument("--liberty")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    os.chdir(root)

    tech_lef = args.tech_lef or setting("TECH_LEF")
    widths = lef_widths(tech_lef)
    missing = [name for name in TRUNK_LAYERS if name not in widths]
    if missing:
        sys.exit(f"check_clock_trunks: FAIL the technology LEF has no routing layer {missing}")
    trunk_width = {name: WIDTH_FACTOR * widths[name] for name in TRUNK_LAYERS}
    lef_spacing = lef_spacings(tech_lef)
    gates = clock_gates(args.liberty or setting("SLOW_LIB"))
    ports = [clock["port"] for clock in json.loads(Path(args.design).read_text())["clocks"]]

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    if database.getChip() is None:
        sys.exit(f"check_clock_trunks: FAIL cannot read {args.database}")
    block = database.getChip().getBlock()

    # spacing of the rule as built, against the LEF's
    built = rule_spacings(block)
    if built is None or any(name not in built for name in TRUNK_LAYERS):
        sys.exit(f"check_clock_trunks: FAIL {args.database} has no {TRUNK_RULE} rule on {' and '.join(TRUNK_LAYERS)}")
    spacing = {name: built[name] for name in TRUNK_LAYERS}
    spacing_um = {name: block.dbuToMicrons(value) for name, value in spacing.items()}
    for name in TRUNK_LAYERS:
        if name not in lef_spacing:
            sys.exit(f"check_clock_trunks: FAIL the technology LEF gives no spacing on {name}")
        if spacing_um[name] < SPACING_FACTOR * lef_spacing[name] - 1e-6:
            sys.exit(f"check_clock_trunks: FAIL the {TRUNK_RULE} rule spaces {name} at {spacing_um[name]:g} um, "
                     f"under {SPACING_FACTOR:g} times the LEF's {lef_spacing[name]:g} um")

    network = clock_network(block, ports, gates)
    trunks = sorted((item for item in network.values() if item[1]), key=lambda item: item[0].getName())
    leaves = len(network) - len(trunks)

    lines = [f"clock trunks of {args.database}: clock ports {', '.join(ports)}; {len(network)} clock nets, "
             f"{len(trunks)} trunks, {leaves} leaf nets",
             "rule: wires on " + " and ".join(f"{name} at {trunk_width[name]:g} um or wider" for name in TRUNK_LAYERS)
             + f", other layers only within {PIN_ACCESS_UM:g} um of a cell on the net",
             "rule: spacing on " + " and ".join(f"{name} at {spacing_um[name]:g} um or more" for name in TRUNK_LAYERS)
             + f" ({TRUNK_RULE} of the database; LEF " + " and ".join(f"{lef_spacing[name]:g} um" for name in TRUNK_LAYERS)
             + f") to other nets, the power grid, macros and ports, except within {PIN_ACCESS_UM:g} um of a cell on"
             " the net", ""]

    started = time.monotonic()
    close, checked, spacing_exempt = spacing_survey(block, [net for net, _ in trunks], spacing,
                                                    [net for net, _ in network.values()])
    elapsed = time.monotonic() - started

    failures, exempt = [], 0
    for net, onward in trunks:
        name = net.getName()
        rule = net.getNonDefaultRule()
        heading = f"{name}: {len(onward)} onward and {sum(1 for item in net.getITerms() if item.isInputSignal()) - len(onward)} sink loads, rule {rule.getName() if rule else 'default'}"
        if net.getWire() is None:
            lines.append(f"{heading}\n  no routing  FAIL")
            failures.append(f"{name} has no routing")
            continue
        pieces, vias = wire_shapes(block, net)
        if not pieces and not vias:
            lines.append(f"{heading}\n  no routing  FAIL")
            failures.append(f"{name} has no routing")
            continue
        places = access_boxes(block, net)
        layers = {}
        for layer, width, length, box in pieces:
            if layer in TRUNK_LAYERS:
                kind = "trunk" if width >= trunk_width[layer] - 1e-6 else "narrow"
            else:
                kind = "pin access" if near(box, places) else "off layer"
            entry = layers.setdefault((layer, kind), {"count": 0, "length": 0.0, "widths": set(), "boxes": []})
            entry["count"] += 1
            entry["length"] += length
            entry["widths"].add(round(width, 3))
            entry["boxes"].append(box)
        lines.append(f"{heading}, {vias} vias")
        for (layer, kind), entry in sorted(layers.items()):
            bad = kind in ("narrow", "off layer")
            widths_text = "/".join(f"{value:g}" for value in sorted(entry["widths"]))
            where = f" at ({entry['boxes'][0][0]:.2f}, {entry['boxes'][0][1]:.2f})" if bad else ""
            lines.append(f"  {layer:9} {widths_text:>6} um  {entry['count']:4} pieces {entry['length']:9.2f} um  {kind}{where}"
                         + ("  FAIL" if bad else ""))
            if bad:
                failures.append(f"{name} has {entry['count']} {kind} pieces on {layer} ({widths_text} um)")
            if kind == "pin access":
                exempt += entry["count"]
        for layer in TRUNK_LAYERS:
            found = [item for item in close.get(name, []) if item[0] == layer]
            if not found:
                continue
            count = len({(piece, box) for _, piece, box, *_ in found})
            nearest = min(found, key=lambda item: item[5])
            lines.append(f"  {layer:9} spacing {count:4} pieces under {spacing_um[layer]:g} um, nearest "
                         f"{nearest[5]:.3f} um to {nearest[3]}  FAIL")
            failures.append(f"{name} has {count} pieces under the {spacing_um[layer]:g} um spacing on {layer} "
                            f"(nearest {nearest[5]:.3f} um to {nearest[3]})")

    # spacing misses in full, then by layer and neighbour
    kinds = sorted({item[4] for found in close.values() for item in found})
    table = {(layer, kind): 0 for layer in TRUNK_LAYERS for kind in kinds}
    lines += ["", f"spacing: {checked} pieces on {' and '.join(TRUNK_LAYERS)} checked, {spacing_exempt} within pin access, "
              f"in {elapsed:.0f} s; {sum(len(found) for found in close.values())} misses (piece and neighbour) on "
              f"{len(close)} trunks"]
    for name, found in sorted(close.items()):
        for layer, piece, box, neighbour, kind, distance in found:
            table[(layer, kind)] += 1
            lines.append(f"  {name} {layer} {piece} ({box[0]:.3f}, {box[1]:.3f}, {box[2]:.3f}, {box[3]:.3f}) "
                         f"to {neighbour} ({kind}) at {distance:.3f} um, rule {spacing_um[layer]:g} um  FAIL")
    summary = [f"  {'layer':9} " + " ".join(f"{kind:>12}" for kind in kinds) + f" {'total':>8}"]
    for layer in TRUNK_LAYERS:
        row = [table[(layer, kind)] for kind in kinds]
        summary.append(f"  {layer:9} " + " ".join(f"{count:12}" for count in row) + f" {sum(row):8}")
    lines += ["spacing misses by layer and neighbour:"] + summary

    report = Path(args.report or f"build/own_checks/clock_trunks/{Path(args.database).stem}.rpt")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print(lines[0])
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    if close:
        print("spacing misses by layer and neighbour:")
        print("\n".join(summary))
    print(f"report: {report}")
    if not trunks:
        print("check_clock_trunks: FAIL no trunk net found")
        sys.exit(1)
    if failures:
        print(f"check_clock_trunks: FAIL {len(failures)} misses on {len({item.split()[0] for item in failures})} of {len(trunks)} trunks")
        sys.exit(1)
    print(f"check_clock_trunks: PASS {len(trunks)} trunks on {' and '.join(TRUNK_LAYERS)} at double width and double "
          f"spacing ({exempt} pin access pieces below, {spacing_exempt} on {' and '.join(TRUNK_LAYERS)})")


if __name__ == "__main__":
    main()
