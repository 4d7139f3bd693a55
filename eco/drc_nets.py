"""Runs the router's own design-rule check on a routed database and lists the nets that its violations name, for the
second pass of the clock trunk ECO."""
import argparse
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from splice import patch_boxes  # noqa: E402

def layer_boxes(net, layer_name):
    """The net's wire and via shapes on one layer, in um."""
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                        boxes.append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            elif shape.getTechLayer().getName() == layer_name:
                boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, x0, y0, x1, y1 in patch_boxes(wire):
        if layer.getName() == layer_name:
            boxes.append((x0, y0, x1, y1))
    return [tuple(block.dbuToMicrons(value) for value in box) for box in boxes]


def covered(box, boxes):
    """Whether the union of boxes covers box (rectangle subtraction)."""
    left = [tuple(box)]
    for cover in boxes:
        rest = []
        for x0, y0, x1, y1 in left:
            cx0, cy0, cx1, cy1 = max(x0, cover[0]), max(y0, cover[1]), min(x1, cover[2]), min(y1, cover[3])
            if cx0 >= cx1 or cy0 >= cy1:
                rest.append((x0, y0, x1, y1))
                continue
            pieces = [(x0, y0, x1, cy0), (x0, cy1, x1, y1), (x0, cy0, cx0, cy1), (cx1, cy0, x1, cy1)]
            rest += [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]
        left = rest
        if not left:
            return True
    return False


parser = argparse.ArgumentParser()
parser.add_argument("database", help="spliced database")
parser.add_argument("--report", required=True, help="the router's violation report")
parser.add_argument("--out", required=True, help="violations and their nets as JSON")
args = parser.parse_args()
tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    sys.exit(f"drc_nets: FAIL cannot read {args.database}")
Path(args.report).unlink(missing_ok=True)
status = design.evalTclString(f"catch {{drt::check_drc -output_file {args.report} -marker_name eco}} ::eco_message")
if str(status).strip() != "0":
    sys.exit(f"drc_nets: FAIL drt::check_drc: {design.evalTclString('set ::eco_message')}")
text = Path(args.report).read_text() if Path(args.report).exists() else ""
found = []
for match in re.finditer(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), "
                         r"([-\d.]+)\) on Layer (\S+)", text):
    kind, sources, x0, y0, x1, y1, layer = match.groups()
    found.append({"type": kind.strip(), "nets": [source[4:] for source in sources.split() if source.startswith("net:")],
                  "sources": sources.split(), "box_um": [float(x0), float(y0), float(x1), float(y1)], "layer": layer})
# A spacing marker within one net that lies wholly inside that net's own metal on its layer has no gap between
# shapes, so it is marked as such (run 31's released database: two, on trunk nets' Metal4 via stacks).
for item in found:
    item["inside_own_metal"] = False
    if len(item["nets"]) == 1 and len(item["sources"]) == 1 and "Spacing" in item["type"]:
        net = block.findNet(item["nets"][0])
        if net is None:
            sys.exit(f"drc_nets: FAIL no net {item['nets'][0]} in {args.database}")
        item["inside_own_metal"] = covered(item["box_um"], layer_boxes(net, item["layer"]))
if text.count("violation type:") != len(found):
    sys.exit(f"drc_nets: FAIL {args.report} has {text.count('violation type:')} violations, {len(found)} parsed")

# The router's check leaves out corner to corner spacing on the trunk layers, which the kit's rules measure as a
# distance (run 39: a rerouted rib's jog 0.193 um from a leaf clock net's line end on Metal4, seen by the sign-off's
# routing check and in the stream). Shapes of two nets whose corners stand closer than the layer's spacing are
# listed as a violation of their own.
corners = 0
for layer_name in ("Metal4", "Metal5"):
    layer = block.getDataBase().getTech().findLayer(layer_name)
    spacing = block.dbuToMicrons(layer.getSpacing())
    cells = {}
    shapes = []
    for net in block.getNets():
        if net.getWire() is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for box in layer_boxes(net, layer_name):
            index = len(shapes)
            shapes.append((net.getName(), box))
            for gx in range(int((box[0] - spacing) // 2), int((box[2] + spacing) // 2) + 1):
                for gy in range(int((box[1] - spacing) // 2), int((box[3] + spacing) // 2) + 1):
                    cells.setdefault((gx, gy), []).append(index)
    seen = set()
    for members in cells.values():
        for first in members:
            for second in members:
                if first >= second or (first, second) in seen:
                    continue
                seen.add((first, second))
                (net_a, a), (net_b, b) = shapes[first], shapes[second]
                if net_a == net_b:
                    continue
                dx = max(a[0] - b[2], b[0] - a[2])
                dy = max(a[1] - b[3], b[1] - a[3])
                if dx <= 0 or dy <= 0 or dx * dx + dy * dy >= spacing * spacing - 1e-9:
                    continue
                box = [min(a[2], b[2]), min(a[3], b[3]), max(a[0], b[0]), max(a[1], b[1])]
                found.append({"type": "Corner Spacing", "nets": sorted({net_a, net_b}),
                              "sources": [f"net:{name}" for name in sorted({net_a, net_b})], "box_um": box,
                              "layer": layer_name, "inside_own_metal": False})
                corners += 1
Path(args.out).write_text(json.dumps({"database": args.database, "violations": found}, indent=1) + "\n")
print(f"drc_nets: {len(found)} violations in {args.database}, "
      f"{sum(item['inside_own_metal'] for item in found)} of them spacing markers inside their own net's metal, "
      f"{corners} corner spacings on the trunk layers")
