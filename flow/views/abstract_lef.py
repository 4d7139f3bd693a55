import os
import re
import sys

import odb

database_path, raw_path, out_path = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None:
    sys.exit(f"abstract: cannot read {database_path}")
block = database.getChip().getBlock()


def um(value):
    return block.dbuToMicrons(value)


def figure(value):
    return f"{value:.4f}".rstrip("0").rstrip(".") if value else "0"


# antenna figures of each signal port, from the pins that its net reaches inside the block, on the layer of its pin
antenna = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate = diffusion = 0.0
    net = bterm.getNet()
    for iterm in net.getITerms() if net is not None else []:
        mterm = iterm.getMTerm()
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(layers) != 1:
        sys.exit(f"abstract: {bterm.getName()} has shapes on {sorted(layers)}")
    antenna[bterm.getName()] = (gate, diffusion, layers.pop())

text = open(raw_path).read()

# the site of the block's rows, for placers that want one on every macro
sites = {row.getSite().getName() for row in block.getRows()}
if len(sites) != 1:
    sys.exit(f"abstract: rows on {len(sites)} sites")
site = sites.pop()
if re.search(r"^\s*SITE ", text, re.M):
    sys.exit("abstract: write_abstract_lef wrote a site of its own")
text, count = re.subn(r"^(  SIZE .* ;\n)", rf"\1  SITE {site} ;\n", text, flags=re.M)
if count != 1:
    sys.exit("abstract: no SIZE line in the LEF")

if "ANTENNA" in text:
    sys.exit("abstract: write_abstract_lef wrote antenna figures of its own; merge them before adding ours")

# antenna lines after the USE line of each signal pin
lines, pin, added = [], None, set()
for line in text.splitlines():
    lines.append(line)
    match = re.match(r"\s*PIN (\S+)$", line)
    if match:
        pin = match[1]
    if re.match(r"\s*USE SIGNAL ;$", line) and pin in antenna:
        gate, diffusion, layer = antenna[pin]
        lines += ["    ANTENNAMODEL OXIDE1 ;",
                  f"      ANTENNAGATEAREA {figure(gate)} LAYER {layer} ;",
                  f"    ANTENNADIFFAREA {figure(diffusion)} LAYER {layer} ;"]
        added.add(pin)
missing = sorted(set(antenna) - added)
if missing:
    sys.exit(f"abstract: no signal pin in the LEF for {missing[:5]}")
text = "\n".join(lines) + "\n"


def subtract(area, holes):
    """Rectangles covering area less the holes, in vertical slabs between the holes' edges."""
    x0, y0, x1, y1 = area
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({x0, x1} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        bottom = y0
        for low, high in spans:
            if low > bottom:
                pieces.append([left, bottom, right, low])
            bottom = max(bottom, high)
        if bottom < y1:
            pieces.append([left, bottom, right, y1])
    merged = []
    for piece in pieces:
        for other in merged:
            if other[1] == piece[1] and other[3] == piece[3] and other[2] == piece[0]:
                other[2] = piece[2]
                break
        else:
            merged.append(piece)
    return merged


# Obstructions keep clear of every pin by the layer's spacing, so the chip can reach the edge pins and drop vias on
# the supply straps without touching an obstruction.
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if obstruction is None:
    sys.exit("abstract: no obstructions in the LEF")
layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction[1], re.M)
if "TopMetal2" in layers:
    sys.exit("abstract: the block occupies TopMetal2")
die = block.getDieArea()
outline = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
holes = {name: [] for name in layers}
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            name = box.getTechLayer().getName()
            if name not in holes:
                sys.exit(f"abstract: pin {bterm.getName()} on {name}, which has no obstruction")
            spacing = um(box.getTechLayer().getSpacing())
            holes[name].append((um(box.xMin()) - spacing, um(box.yMin()) - spacing,
                                um(box.xMax()) + spacing, um(box.yMax()) + spacing))
body = []
for name in layers:
    body.append(f"    LAYER {name} ;")
    for piece in subtract(outline, holes[name]):
        body.append("     RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in piece) + " ;")
text = text[:obstruction.start(1)] + "\n".join(body) + "\n" + text[obstruction.end(1):]

with open(out_path + ".tmp", "w") as file:
    file.write(text)
os.replace(out_path + ".tmp", out_path)
print(f"abstract: site {site}, {len(antenna)} signal pins with antenna figures, obstructions on {', '.join(layers)}")
