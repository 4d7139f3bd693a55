"""Scratch session of the clock trunk ECO, which routes the trunk nets that leave Metal4 and Metal5 while every
other wire is held."""
import argparse
import json
import os
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
os.chdir(ROOT)
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "eco"))
from check_clock_trunks import PIN_ACCESS_UM  # noqa: E402
from splice import patch_boxes  # noqa: E402


# a keep-out stops this far short of a changed net's pin, which keeps room for the via stack on it
KEEPOUT_PIN_UM = 0.4


def log(text):
    print(f"eco: {text}", flush=True)


def hold_net(net):
    """Turn a routed net into a special net whose shapes are special wires; returns the shape count."""
    wire = net.getWire()
    count = 0
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        via = shape.getVia()
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    box = shape.getBox()
                    odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
                count += 1
        for layer, x0, y0, x1, y1 in patch_boxes(wire):
            odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "NONE")
            count += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


def holes_at_pins(block, nets, grow_um):
    """Openings around the changed nets' pins, in dbu: each pin's box grown by grow_um on every side.

    The clock trunk check allows a lower-layer piece that lies within one row height (PIN_ACCESS_UM) of a single
    cell of its net. Openings around whole cells would let the router join two cells of a net, or reach a
    neighbouring net's cell, through overlapping openings (a trial with cell-wide openings left 8 misses: 4 two-cell
    links and 4 jogs into another changed net's opening). Around pins, and no wider than a third of
    PIN_ACCESS_UM, two overlapping openings span at most three times the growth from either pin, which still lies
    within one row height of that pin's cell."""
    grow = block.micronsToDbu(grow_um)
    boxes = []
    for net in nets:
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        for box in pins:
            boxes.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
    return boxes


def complement(area, holes):
    """Rectangles that cover the area less the union of the holes (vertical strips)."""
    ax0, ay0, ax1, ay1 = area
    holes = [(max(ax0, x0), max(ay0, y0), min(ax1, x1), min(ay1, y1)) for x0, y0, x1, y1 in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    xs = sorted({ax0, ax1} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    rects = []
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= x0 and hole[2] >= x1)
        y = ay0
        for s0, s1 in spans:
            if s0 > y:
                rects.append((x0, y, x1, s0))
            y = max(y, s1)
        if y < ay1:
            rects.append((x0, y, x1, ay1))
    # merge strips of equal y extent that touch
    merged = []
    for rect in sorted(rects, key=lambda r: (r[1], r[3], r[0])):
        if merged and merged[-1][1] == rect[1] and merged[-1][3] == rect[3] and merged[-1][2] == rect[0]:
            merged[-1] = (merged[-1][0], rect[1], rect[2], rect[3])
        else:
            merged.append(rect)
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF to start from")
    parser.add_argument("--out", required=True, help="routed scratch database")
    parser.add_argument("--misses", required=True, help="the misses before the ECO, from eco/misses.py")
    parser.add_argument("--opening-um", type=float, default=1.2,
                        help="the blocked layers open this far around each pin of a changed net")
    parser.add_argument("--blocked", default="Metal2 Metal3", help="layers blocked outside the openings")
    parser.add_argument("--top-layer", default="Metal5", help="top signal routing layer")
    parser.add_argument("--end-iteration", type=int, default=64, help="last detailed routing iteration")
    parser.add_argument("--nets", default="", help="route these nets too: neighbours that an earlier round found in the way")
    parser.add_argument("--openings", default="[]",
                        help="further openings in the blocked layers, as JSON [[x0, y0, x1, y1], ...] in um, where an "
                             "earlier round found a pin's access short of room")
    parser.add_argument("--keepouts", default="[]",
                        help="obstructions on one layer, as JSON [[layer, x0, y0, x1, y1], ...] in um, where an earlier "
                             "round's routing of a changed net ran against a supply shape")
    args = parser.parse_args()
    start = time.time()

    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["MACRO_LEFS"].split()]:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    log(f"read {args.def_file}: {len(block.getInsts())} cells, {len(block.getNets())} nets")

    # the changed nets: the trunk nets with misses on the released database (eco/misses.py)
    found = json.loads(Path(args.misses).read_text())["nets"]

    changed = set(found) | set(json.loads(args.nets) if args.nets.startswith("[") else args.nets.split())
    missing = [name for name in changed if block.findNet(name) is None]
    if missing:
        sys.exit(f"eco: FAIL nets not in the design: {missing}")
    # a supply or other special net is never rerouted here: its wiring is not a dbWire that the splice could carry
    special = sorted(name for name in changed if block.findNet(name).isSpecial())
    if special:
        sys.exit(f"eco: FAIL special nets among the nets to route: {special}")
    if not changed:
        log("no trunk net to change")

    # every other wire is held as special wiring, because the detailed router otherwise moves routed neighbours
    # whatever their wire type or dont_touch
    held = shapes = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        if net.getName() in changed:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            net.clearGuides()
            continue
        shapes += hold_net(net)
        held += 1
    log(f"held {held} nets as special wiring ({shapes} shapes), freed {len(changed)} nets")

    # below Metal4, only the pin access of the changed nets' cells stays open
    changed_nets = [block.findNet(name) for name in sorted(changed)]
    if 3 * args.opening_um > PIN_ACCESS_UM:
        sys.exit(f"eco: FAIL openings of {args.opening_um} um could join pins beyond pin access ({PIN_ACCESS_UM} um)")
    holes = holes_at_pins(block, changed_nets, args.opening_um)
    holes += [tuple(block.micronsToDbu(value) for value in box) for box in json.loads(args.openings)]
    die = block.getDieArea()
    rects = complement((die.xMin(), die.yMin(), die.xMax(), die.yMax()), holes)
    for name in args.blocked.split():
        layer = tech.getDB().getTech().findLayer(name)
        for rect in rects:
            odb.dbObstruction_create(block, layer, *rect)
    log(f"blocked {args.blocked} outside {len(holes)} openings at pins ({len(rects)} rectangles a layer)")
    # a keep-out leaves the changed nets' pins their via stacks: it stops short of each pin by KEEPOUT_PIN_UM
    keepouts = json.loads(args.keepouts)
    pins = holes_at_pins(block, changed_nets, KEEPOUT_PIN_UM)
    pieces = 0
    for name, *box in keepouts:
        layer = tech.getDB().getTech().findLayer(name)
        if layer is None:
            sys.exit(f"eco: FAIL keep-out on unknown layer {name}")
        for rect in complement(tuple(block.micronsToDbu(value) for value in box), pins):
            odb.dbObstruction_create(block, layer, *rect)
            pieces += 1
    log(f"{len(keepouts)} keep-outs beside supply shapes and off-rule pieces ({pieces} rectangles)")

    threads = os.environ.get("THREADS", "8")
    for command in [
        f"set_thread_count {threads}",
        f"set_routing_layers -signal Metal2-{args.top_layer}",
        "global_route -verbose",
        f"detailed_route -droute_end_iter {args.end_iteration} -output_drc {Path(args.out).with_suffix('.drc.rpt')} -verbose 1",
    ]:
        log(command)
        # a Tcl error is reported, not raised: it stops the ECO
        status = design.evalTclString(f"catch {{{command}}} ::eco_message")
        if str(status).strip() != "0":
            sys.exit(f"eco: FAIL {command}: {design.evalTclString('set ::eco_message')}")

    # Nets over the antenna ratio as the router left them: their count, and the report that names them. The ECO adds
    # no cell, and jumpers do not mend them here: after detailed routing, repair_antennas -jumper_only found run 30's
    # four ribs and inserted no jumper (its check on the global routes, before, found none).
    report = Path(args.out).with_suffix(".antenna.rpt")
    count = str(design.evalTclString(f"check_antennas -report_file {report}")).strip()
    if not count.isdigit():
        sys.exit(f"eco: FAIL check_antennas gave {count!r}")
    log(f"{count} nets over the antenna ratio")
    Path(args.out).with_suffix(".antenna.txt").write_text(count + "\n")

    # the obstructions served the scratch session only
    odb.write_db(tech.getDB(), args.out)
    log(f"wrote {args.out} in {time.time() - start:.0f} s")
    Path(args.out).with_suffix(".changed.txt").write_text("\n".join(sorted(changed)) + "\n")


if __name__ == "__main__":
    main()
