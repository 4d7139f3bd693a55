"""Splices the ECO's routing of the changed nets into a copy of the released database."""
import argparse
import sys
from pathlib import Path

import odb

D = odb.dbWireDecoder
# raw wire opcodes (OpenDB's dbWireOpcodes): a patch is RECT with its first offset, then three OPERAND entries
WOP_OPCODE_MASK, WOP_RECT, WOP_OPERAND = 0x1F, 14, 11


def raw_rects(wire):
    """The wire's patches in order, as offsets from the point before them (the decoder's getRect has no Python
    binding)."""
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WOP_OPCODE_MASK == WOP_RECT:
            operands = [wire.getData(index + step) for step in range(4)]
            if any(wire.getOpcode(index + step) & WOP_OPCODE_MASK != WOP_OPERAND for step in (1, 2, 3)):
                sys.exit("splice: FAIL a patch without its three operands")
            rects.append(operands)
    return rects


def patch_boxes(wire):
    """The wire's patches as (layer, x0, y0, x1, y1) in dbu. The path iterator of shapes leaves them out, and a
    router's minimum-area patch at a line end is metal like any other (run 39)."""
    rects = raw_rects(wire)
    boxes = []
    decoder = D()
    decoder.begin(wire)
    x = y = None
    while True:
        code = decoder.next()
        if code == D.END_DECODE:
            break
        if code == D.POINT:
            x, y = decoder.getPoint()[:2]
        elif code == D.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif code == D.RECT:
            if not rects or x is None:
                sys.exit("splice: FAIL a patch without its offsets or its point")
            x0, y0, x1, y1 = rects.pop(0)
            boxes.append((decoder.getLayer(), x + x0, y + y0, x + x1, y + y1))
    if rects:
        sys.exit("splice: FAIL more patches stored than decoded")
    return boxes


WOP_RULE, WOP_VIA, WOP_TECH_VIA, WOP_ITERM, WOP_BTERM, WOP_BLOCK_RULE = 3, 7, 8, 9, 10, 0x80


def raw_entries(block, wire):
    """A wire's stored entries, opcode byte and operand, with the operands that are object ids (vias, terminals,
    rules) replaced by the objects' names, so that wires of two databases compare entry by entry. Patches, which
    the path iterator of shapes() leaves out, are compared here."""
    tech = block.getDb().getTech()
    entries = []
    for index in range(wire.length()):
        opcode, data = wire.getOpcode(index), wire.getData(index)
        kind = opcode & WOP_OPCODE_MASK
        if kind == WOP_VIA:
            data = odb.dbVia_getVia(block, data).getName()
        elif kind == WOP_TECH_VIA:
            data = odb.dbTechVia_getTechVia(tech, data).getName()
        elif kind == WOP_ITERM:
            iterm = odb.dbITerm_getITerm(block, data)
            data = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        elif kind == WOP_BTERM:
            data = odb.dbBTerm_getBTerm(block, data).getName()
        elif kind == WOP_RULE:
            rule = odb.dbTechLayerRule_getTechLayerRule(block if opcode & WOP_BLOCK_RULE else tech, data)
            data = f"{rule.getNonDefaultRule().getName()}/{rule.getLayer().getName()}"
        entries.append((opcode, data))
    return entries


def shapes(block, wire):
    """A wire's geometry as sorted (layer or via, box) in dbu, for the copy's comparison."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            found.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def copy_wire(source, target_net, tech, block):
    decoder = D()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    rects = raw_rects(source)
    pending = None  # a path waits for its rule, which the decoder gives as the next opcode

    def layer_of(layer):
        found = tech.findLayer(layer.getName())
        if found is None:
            sys.exit(f"splice: FAIL no layer {layer.getName()}")
        return found

    def rule_of(rule):
        ndr = block.findNonDefaultRule(rule.getNonDefaultRule().getName()) if rule.getNonDefaultRule() else None
        found = ndr.getLayerRule(layer_of(rule.getLayer())) if ndr else None
        if found is None:
            sys.exit(f"splice: FAIL no rule for {rule.getLayer().getName()}")
        return found

    def flush(rule=None):
        nonlocal pending
        if pending is None:
            return
        kind, layer, wire_type, junction = pending
        pending = None
        if kind == D.PATH:
            encoder.newPath(layer, wire_type, rule) if rule else encoder.newPath(layer, wire_type)
        elif kind == D.JUNCTION:
            encoder.newPath(junctions[junction], wire_type, rule) if rule else encoder.newPath(junctions[junction], wire_type)
        elif kind == D.SHORT:
            encoder.newPathShort(junctions[junction], layer, wire_type, rule) if rule else \
                encoder.newPathShort(junctions[junction], layer, wire_type)
        elif kind == D.VWIRE:
            encoder.newPathVirtualWire(junctions[junction], layer, wire_type, rule) if rule else \
                encoder.newPathVirtualWire(junctions[junction], layer, wire_type)

    counts = {}
    while True:
        code = decoder.next()
        if code == D.END_DECODE:
            flush()
            break
        counts[code] = counts.get(code, 0) + 1
        if code == D.RULE:
            flush(rule_of(decoder.getRule()))
            continue
        flush()
        if code == D.PATH:
            pending = (code, layer_of(decoder.getLayer()), decoder.getWireType(), None)
        elif code in (D.JUNCTION, D.SHORT, D.VWIRE):
            layer = layer_of(decoder.getLayer()) if code != D.JUNCTION else None
            pending = (code, layer, decoder.getWireType(), decoder.getJunctionValue())
        elif code == D.POINT:
            x, y = decoder.getPoint()[:2]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif code == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()[:3]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif code == D.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit(f"splice: FAIL no technology via {decoder.getTechVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif code == D.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"splice: FAIL no via {decoder.getVia().getName()} in the released block")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif code == D.RECT:
            if not rects:
                sys.exit("splice: FAIL more patches decoded than stored")
            encoder.addRect(*rects.pop(0))
        elif code == D.ITERM:
            iterm = decoder.getITerm()
            target = block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName())
            encoder.addITerm(target)
        elif code == D.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"splice: FAIL opcode {code} is not handled")
    encoder.end()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="released database")
    parser.add_argument("scratch", help="routed scratch database")
    parser.add_argument("changed", help="changed net names, one a line")
    parser.add_argument("--out", required=True, help="spliced database")
    args = parser.parse_args()

    released = odb.dbDatabase.create()
    odb.read_db(released, args.released)
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, args.scratch)
    if released.getChip() is None or scratch.getChip() is None:
        sys.exit("splice: FAIL cannot read the databases")
    block = released.getChip().getBlock()
    tech = released.getTech()
    routed = scratch.getChip().getBlock()
    names = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
    for name in names:
        net, source = block.findNet(name), routed.findNet(name)
        if net is None or source is None:
            sys.exit(f"splice: FAIL net {name} is missing")
        if source.getWire() is None:
            sys.exit(f"splice: FAIL net {name} is not routed in {args.scratch}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        copy_wire(source.getWire(), net, tech, block)
        if shapes(block, net.getWire()) != shapes(routed, source.getWire()):
            sys.exit(f"splice: FAIL net {name}: the copy's shapes differ from the routed scratch wiring")
        copied, stored = raw_entries(block, net.getWire()), raw_entries(routed, source.getWire())
        if copied != stored:
            where = next((index for index, pair in enumerate(zip(copied, stored)) if pair[0] != pair[1]), min(len(copied), len(stored)))
            sys.exit(f"splice: FAIL net {name}: the copy's entry {where} differs from the routed scratch wiring "
                     f"({copied[where] if where < len(copied) else 'none'} against {stored[where] if where < len(stored) else 'none'})")
    odb.write_db(released, args.out)
    print(f"splice: {len(names)} nets rewired from {args.scratch} into {args.out}")


if __name__ == "__main__":
    main()
