#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("check_lef: FAIL the klayout Python module is missing; run with $PYTHON_EXE")

# positions agree to the database unit of both files
TOLERANCE_UM = 0.001
SIGNAL_LAYERS = ("Metal2", "Metal3")
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
FREE = "TopMetal2"
SITE = "CoreSite"
# prBoundary of the IHP layer table
OUTLINE_LAYER = (189, 4)


def fail(message):
    sys.exit(f"check_lef: FAIL {message}")


def read_lef(path):
    """Outline, pins and obstructions of the one macro; any line outside this grammar stops the check."""
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    state = "top"
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = " ".join(raw.split())
        if not line:
            continue
        where = f"{path}:{number}"
        if state == "top":
            if re.fullmatch(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;', line) or line in (
                    "UNITS", "END UNITS", "END LIBRARY"):
                continue
            if re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                continue
            match = re.fullmatch(r"MACRO (\S+)", line)
            if match:
                macro["name"] = match[1]
                state = "macro"
                continue
        elif state == "macro":
            match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line)
            if match:
                macro["size"] = (float(match[1]), float(match[2]))
                continue
            match = re.fullmatch(r"FOREIGN (\S+) (\S+) (\S+) ;", line)
            if match:
                macro["origin"] = (float(match[2]), float(match[3]))
                continue
            if line == "CLASS BLOCK ;":
                continue
            match = re.fullmatch(r"SITE (\S+) ;", line)
            if match:
                macro["site"] = match[1]
                continue
            match = re.fullmatch(r"PIN (\S+)", line)
            if match:
                pin = {"name": match[1], "shapes": [], "antenna": {}}
                if pin["name"] in macro["pins"]:
                    fail(f"{where}: pin {pin['name']} twice")
                macro["pins"][pin["name"]] = pin
                state = "pin"
                continue
            if line == "OBS":
                state = "obs"
                continue
            if line == f"END {macro.get('name')}":
                state = "top"
                continue
        elif state == "pin":
            match = re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT) ;", line)
            if match:
                pin["direction"] = match[1]
                continue
            match = re.fullmatch(r"USE (SIGNAL|POWER|GROUND) ;", line)
            if match:
                pin["use"] = match[1]
                continue
            if line == "ANTENNAMODEL OXIDE1 ;":
                continue
            match = re.fullmatch(r"(ANTENNAGATEAREA|ANTENNADIFFAREA) (\S+) LAYER (\S+) ;", line)
            if match:
                pin["antenna"][match[1]] = float(match[2])
                continue
            if line == "PORT":
                state = "port"
                continue
            if line == f"END {pin['name']}":
                state = "macro"
                continue
        elif state in ("port", "obs"):
            match = re.fullmatch(r"LAYER (\S+) ;", line)
            if match:
                layer = match[1]
                continue
            match = re.fullmatch(r"RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if match and layer is not None:
                box = tuple(float(value) for value in match.groups())
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
                continue
            if line == "END":
                state = "pin" if state == "port" else "macro"
                layer = None
                continue
        fail(f"{where}: unparsed line: {line}")
    if state != "top" or "size" not in macro:
        fail(f"{path} ends inside a block or has no macro SIZE")
    return macro


def layer_table(path):
    """GDS layer and datatype of pin shapes and pin labels, by LEF layer name, from the kit's map file."""
    pins, labels = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[1] == "PIN,LEFPIN":
            pins[fields[0]] = (int(fields[2]), int(fields[3]))
        elif len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
            labels[fields[1][:-4]] = (int(fields[2]), int(fields[3]))
    for name in SIGNAL_LAYERS + (SUPPLY_LAYER,):
        if name not in pins or name not in labels:
            fail(f"{path} gives no pin or label layer for {name}")
    return pins, labels


def same(one, other):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(one, other))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("pin_order")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF to GDS layer map")
    args = parser.parse_args()
    for path in (args.lef, args.gds, args.pin_order, args.map):
        if not Path(path).is_file():
            fail(f"missing {path}")

    macro = read_lef(args.lef)
    pin_layers, label_layers = layer_table(args.map)
    problems = []

    # stream: the cell of the macro's name, its outline and its pin shapes and labels
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(macro["name"])
    if cell is None:
        fail(f"{args.gds} has no cell {macro['name']}")
    unit = layout.dbu

    def shapes(pair):
        index = layout.find_layer(*pair)
        return [] if index is None else list(cell.shapes(index).each())

    outline = [shape.bbox() for shape in shapes(OUTLINE_LAYER) if shape.is_box() or shape.is_polygon()]
    if len(outline) != 1:
        fail(f"{args.gds} has {len(outline)} outline shapes on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}, not one")
    box = outline[0]
    stream_outline = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
    lef_outline = macro.get("origin", (0.0, 0.0)) + tuple(
        origin + size for origin, size in zip(macro.get("origin", (0.0, 0.0)), macro["size"]))
    if not same(lef_outline, stream_outline):
        problems.append(f"outline: LEF {lef_outline}, GDS {stream_outline}")

    if macro.get("site") != SITE:
        problems.append(f"site {macro.get('site')}, not {SITE}")

    # pins: every LEF shape is a pin shape in the GDS on the same layer, labelled with the pin's name inside it
    stream_pins, stream_labels = {}, {}
    for name, pair in pin_layers.items():
        for shape in shapes(pair):
            if shape.is_box() or shape.is_polygon():
                edge = shape.bbox()
                stream_pins.setdefault(name, []).append(
                    (edge.left * unit, edge.bottom * unit, edge.right * unit, edge.top * unit))
    for name, pair in label_layers.items():
        for shape in shapes(pair):
            if shape.is_text():
                stream_labels.setdefault(shape.text.string, []).append(
                    (name, shape.text.x * unit, shape.text.y * unit))

    signals = {name: pin for name, pin in macro["pins"].items() if pin.get("use") == "SIGNAL"}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin.get("use") in ("POWER", "GROUND")}

    # A signal pin's shape is the GDS pin shape under its own label; the supply labels mark one strap each, so their
    # shapes are matched as a set.
    matched = {name: 0 for name in stream_pins}
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            problems.append(f"{name}: no shapes in the LEF")
        labels = stream_labels.get(name, [])
        for layer, rect in pin["shapes"]:
            found = [candidate for candidate in stream_pins.get(layer, []) if same(candidate, rect)]
            if not found:
                problems.append(f"{name}: LEF shape {rect} on {layer} is no pin shape in the GDS")
                continue
            matched[layer] += 1
            if name in signals and not any(label[0] == layer and rect[0] <= label[1] <= rect[2]
                                           and rect[1] <= label[2] <= rect[3] for label in labels):
                problems.append(f"{name}: the GDS pin shape at {rect} on {layer} carries no label {name}")
        if name in supplies and not any(label[0] == layer and rect[0] <= label[1] <= rect[2] and rect[1] <= label[2] <= rect[3]
                                        for label in labels for layer, rect in pin["shapes"]):
            problems.append(f"{name}: no GDS label of this name on one of its LEF shapes")
    for layer, rects in stream_pins.items():
        if matched.get(layer, 0) != len(rects):
            problems.append(f"{layer}: {len(rects)} pin shapes in the GDS, {matched.get(layer, 0)} of them in the LEF")
    extra = sorted(set(stream_labels) - set(macro["pins"]))
    if extra:
        problems.append(f"GDS labels without a LEF pin: {extra[:5]}")

    # signal pins on the outline's edge, on the signal layers, with antenna figures; supplies on their straps
    for name, pin in signals.items():
        for layer, rect in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name}: on {layer}")
            touches = [abs(rect[0] - lef_outline[0]), abs(rect[1] - lef_outline[1]),
                       abs(rect[2] - lef_outline[2]), abs(rect[3] - lef_outline[3])]
            if min(touches) > TOLERANCE_UM:
                problems.append(f"{name}: {rect} does not reach the outline")
        for keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            if keyword not in pin["antenna"]:
                problems.append(f"{name}: no {keyword}")
        if pin["antenna"] and not any(pin["antenna"].values()):
            problems.append(f"{name}: neither gate nor diffusion area")
    if sorted(supplies) != ["VDD", "VSS"]:
        problems.append(f"supply pins {sorted(supplies)}, not VDD and VSS")
    for name, pin in supplies.items():
        if {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
            problems.append(f"{name}: shapes off {SUPPLY_LAYER}")

    # obstructions on every layer up to TopMetal1, none on TopMetal2, and none over a pin
    for layer in OBSTRUCTED:
        if layer not in macro["obstructions"]:
            problems.append(f"no obstruction on {layer}")
    if FREE in macro["obstructions"] or any(layer == FREE for pin in macro["pins"].values() for layer, _ in pin["shapes"]):
        problems.append(f"shapes on {FREE}, which belongs to the chip")
    for name, pin in macro["pins"].items():
        for layer, rect in pin["shapes"]:
            for block in macro["obstructions"].get(layer, []):
                if block[0] < rect[2] and rect[0] < block[2] and block[1] < rect[3] and rect[1] < block[3]:
                    problems.append(f"{name}: an obstruction on {layer} overlaps the pin")
                    break

    # the committed pin order: the same ports, edges, layers and places
    with open(args.pin_order) as file:
        rows = list(csv.reader(line for line in file if not line.startswith("#")))
    header = ["edge", "index", "port", "layer", "x_um", "y_um"]
    if not rows or rows[0] != header:
        fail(f"{args.pin_order} has no header {','.join(header)}")
    ordered = {}
    for row in rows[1:]:
        if len(row) != len(header) or row[0] not in ("north", "south", "east", "west"):
            fail(f"{args.pin_order}: unparsed line: {','.join(row)}")
        ordered[row[2]] = row
    for name in sorted(set(ordered) ^ set(signals)):
        problems.append(f"{name}: {'only in the pin order' if name in ordered else 'not in the pin order'}")
    sides = {"west": 0, "south": 1, "east": 2, "north": 3}
    for name in sorted(set(ordered) & set(signals)):
        edge, _, _, layer, x, y = ordered[name]
        shapes_of = signals[name]["shapes"]
        layers = sorted({shape_layer for shape_layer, _ in shapes_of})
        if "/".join(layers) != layer:
            problems.append(f"{name}: pin order layer {layer}, LEF {'/'.join(layers)}")
        rect = shapes_of[0][1]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if abs(centre[0] - float(x)) > TOLERANCE_UM or abs(centre[1] - float(y)) > TOLERANCE_UM:
            problems.append(f"{name}: pin order at ({x}, {y}), LEF at ({centre[0]:.3f}, {centre[1]:.3f})")
        position = sides[edge]
        if abs(rect[position] - lef_outline[position]) > TOLERANCE_UM:
            problems.append(f"{name}: pin order puts it on the {edge} edge, the LEF does not")

    print(f"check_lef: {macro['name']} {macro['size'][0]:g} x {macro['size'][1]:g} um, {len(signals)} signal pins, "
          f"supply shapes {', '.join(name + ' ' + str(len(pin['shapes'])) for name, pin in sorted(supplies.items()))}, "
          f"obstructions on {', '.join(sorted(macro['obstructions']))}")
    if problems:
        for line in problems[:30]:
            print(f"  {line}")
        if len(problems) > 30:
            print(f"  and {len(problems) - 30} more")
        fail(f"{len(problems)} disagreements between {args.lef}, {args.gds} and {args.pin_order}")
    print("check_lef: PASS the LEF agrees with the GDS and the pin order")


if __name__ == "__main__":
    main()
