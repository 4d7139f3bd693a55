#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

import odb  # noqa: E402
from odb_design import natural  # noqa: E402

TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PROGRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
HALO_UM = 40.0

parser = argparse.ArgumentParser(description="floorplan figures of the specification's section Floorplan, read from a floorplan database")
parser.add_argument("odb", help="2_1_floorplan.odb or a later database of the same floorplan")
parser.add_argument("summary", help="reports/floorplan.json of the same build")
parser.add_argument("--placed", help="a placed database of the same floorplan, for the broadcast hop and the cells beside the tables")
parser.add_argument("--prefix", default=os.environ.get("TOP_PREFIX", ""),
                    help="path of miastko_llrf's instance in the level's top, such as u_llrf. (default: TOP_PREFIX)")
args = parser.parse_args()
prefix = args.prefix

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
if database.getChip() is None:
    sys.exit(f"floorplan_figures: cannot read {args.odb}")
block = database.getChip().getBlock()
summary = json.loads(Path(args.summary).read_text())


def um(value):
    return block.dbuToMicrons(value)


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


core = box_um(block.getCoreArea())
die = box_um(block.getDieArea())
width, height = core[2] - core[0], core[3] - core[1]
print(f"core {width:.2f} x {height:.2f} um, {width * height:,.0f} um2; die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
      f"{(die[2] - die[0]) * (die[3] - die[1]):,.0f} um2")
print(f"cells {summary['cell_area']:,.0f} um2 with scan flip-flops and split ties, macros {summary['macro_area']:,.0f} um2, "
      f"starting utilization {100 * summary['utilization']:.2f}%")

# slices and their fill
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() in (TABLE, PROGRAM):
        macros[inst.getName()] = inst
names = {entry["name"]: (entry["kind"], entry["index"]) for entry in summary["macros"]}
if set(names) != set(macros):
    sys.exit(f"floorplan_figures: macros differ from the summary: {sorted(set(names) ^ set(macros))[:4]}")
regions = {region.getName(): box_um(region.getBoundaries()[0]) for region in block.getRegions()}
if not regions:
    sys.exit("floorplan_figures: no channel fence in the database")
for name, (left, right) in summary["slices"].items():
    print(f"slice {name:<9} x {left:9.2f} to {right:9.2f}, width {right - left:7.2f} um")

# macros, fences and the row cuts around the macros
for name, inst in sorted(macros.items(), key=lambda item: (names[item[0]][0], names[item[0]][1])):
    kind, index = names[name]
    box = box_um(inst.getBBox())
    print(f"macro {kind:<11} {index} {inst.getOrient():<3} x {box[0]:9.2f} to {box[2]:9.2f}, y {box[1]:7.2f} to {box[3]:7.2f}")
for name, box in sorted(regions.items(), key=lambda item: natural(item[0])):
    rows = round((box[3] - box[1]) / 3.78)
    print(f"fence {name} x {box[0]:9.2f} to {box[2]:9.2f}, y {box[1]:.2f} to {box[3]:.2f} ({rows} rows), width {box[2] - box[0]:.2f} um")
order = list(summary["slices"])
for left, right in zip(order, order[1:]):
    if left in regions and right in regions:
        print(f"fence gap {left}-{right} x {regions[left][2]:.2f} to {regions[right][0]:.2f}, "
              f"{regions[right][0] - regions[left][2]:.2f} um")

# row cuts: the distance from each macro to the nearest row beside it
rows = [box_um(row.getBBox()) for row in block.getRows()]
for name, inst in sorted(macros.items(), key=lambda item: names[item[0]]):
    box = box_um(inst.getBBox())
    near = []
    for row in rows:
        if row[1] < box[3] and row[3] > box[1]:
            if row[2] <= box[0]:
                near.append(box[0] - row[2])
            elif row[0] >= box[2]:
                near.append(row[0] - box[2])
        elif row[0] < box[2] and row[2] > box[0]:
            if row[3] <= box[1]:
                near.append(box[1] - row[3])
            elif row[1] >= box[3]:
                near.append(row[1] - box[3])
        else:
            if not (row[2] <= box[0] or row[0] >= box[2] or row[3] <= box[1] or row[1] >= box[3]):
                sys.exit(f"floorplan_figures: a row overlaps {name}")
    kind, index = names[name]
    print(f"keep-out {kind:<11} {index} nearest row {min(near):.2f} um (halo {HALO_UM:.0f})")

# centre band between the halos of the two macro rows
program_top = max(box_um(inst.getBBox())[3] for name, inst in macros.items() if names[name][0] == "program")
north_bottom = min(box_um(inst.getBBox())[1] for name, inst in macros.items() if names[name][0] != "program")
band = (program_top + HALO_UM, north_bottom - HALO_UM)
print(f"centre band y {band[0]:.2f} to {band[1]:.2f}, {band[1] - band[0]:.2f} um high, middle y {(band[0] + band[1]) / 2:.2f}")

# pins by group
pins = {}
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        layer = bpin.getBoxes()[0].getTechLayer().getName()
        pins[bterm.getName()] = ((um(box.xMin()) + um(box.xMax())) / 2, (um(box.yMin()) + um(box.yMax())) / 2, layer)
groups = {
    "front end": [name for name in pins if name.startswith("fe_")],
    "link": [name for name in pins if name.startswith("link_")],
    "scan and test": [name for name in pins if name.startswith("scan_") or name == "test_mode"],
    "core clock and reset": ["core_clk", "core_rst_n"],
}
for k in range(len([name for name in summary["slices"] if name.startswith("channel")])):
    groups[f"drive, channel {k}"] = [f"drv_sample[{i}]" for i in range(16 * k, 16 * k + 16)]
groups["drv_valid"] = ["drv_valid"]
for group, members in groups.items():
    if not members or any(name not in pins for name in members):
        sys.exit(f"floorplan_figures: pin group {group} incomplete")
    xs = [pins[name][0] for name in members]
    ys = [pins[name][1] for name in members]
    layers = sorted({pins[name][2] for name in members})
    print(f"pins {group:<20} {len(members):3d} on {','.join(layers)}: x {min(xs):9.2f} to {max(xs):9.2f}, "
          f"y {min(ys):7.2f} to {max(ys):7.2f}")
middle = (core[0] + core[2]) / 2
clock_x = pins["core_clk"][0]
print(f"clock entry x {clock_x:.2f} on the south edge, {clock_x - middle:.2f} um east of the core's middle")
after = summary["centre_after"]
channel_tables = sorted(box_um(inst.getBBox()) for name, inst in macros.items() if names[name][0] == "table")
phase = sorted(box_um(inst.getBBox()) for name, inst in macros.items() if names[name][0] == "phase_table")
print(f"front-end pin gap x {channel_tables[after - 1][2]:.2f} to {phase[0][0]:.2f}, {phase[0][0] - channel_tables[after - 1][2]:.2f} um")

# slice middles: the centre, where the phase bus root stands, to the farthest channel
centre = summary["slices"]["centre"]
centre_middle = (centre[0] + centre[1]) / 2
farthest = max((name for name in summary["slices"] if name.startswith("channel")),
               key=lambda name: abs(sum(summary["slices"][name]) / 2 - centre_middle))
far_middle = sum(summary["slices"][farthest]) / 2
print(f"broadcast hop between slice middles {abs(centre_middle - far_middle):.2f} um, x {centre_middle:.2f} to {far_middle:.2f} ({farthest})")
if not args.placed:
    sys.exit(0)

placed = odb.dbDatabase.create()
odb.read_db(placed, args.placed)
if placed.getChip() is None:
    sys.exit(f"floorplan_figures: cannot read {args.placed}")
block = placed.getChip().getBlock()


def centre_of(inst):
    box = inst.getBBox()
    return (um(box.xMin()) + um(box.xMax())) / 2, (um(box.yMin()) + um(box.yMax())) / 2


def loads(inst):
    found = []
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            for sink in iterm.getNet().getITerms():
                if sink.isInputSignal():
                    found.append(sink)
    return found


def plain(name):
    return name.replace("\\", "")


# longest broadcast hop as placed: a root register of the master phase to a channel's input register, through buffers
roots = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(prefix + "u_phase_bus/bus_master_phase")]
if not roots:
    sys.exit("floorplan_figures: no broadcast root register in the placed database")
longest = None
for root in roots:
    stack, seen = [root], set()
    while stack:
        inst = stack.pop()
        for sink in loads(inst):
            target = sink.getInst()
            master = target.getMaster().getName()
            if master.startswith(("sg13g2_buf", "sg13g2_dly")) and target.getName() not in seen:
                seen.add(target.getName())
                stack.append(target)
            elif "/input_phase" in target.getName() and sink.getMTerm().getName() == "D":
                distance = abs(centre_of(target)[0] - centre_of(root)[0])
                if longest is None or distance > longest[0]:
                    longest = (distance, plain(root.getName()), plain(target.getName()), centre_of(root)[0], centre_of(target)[0])
if longest is None:
    sys.exit("floorplan_figures: no channel input register behind the broadcast roots")
print(f"broadcast hop as placed {longest[0]:.0f} um, {longest[1]} at x {longest[3]:.0f} to {longest[2]} at x {longest[4]:.0f}")
root_xs = sorted(centre_of(root)[0] for root in roots)
channel_slices = [name for name in summary["slices"] if name.startswith("channel")]
first, last = summary["slices"][channel_slices[0]], summary["slices"][channel_slices[-1]]
print(f"broadcast root registers x {root_xs[0]:.0f} to {root_xs[-1]:.0f}, centre slice middle x {sum(summary['slices']['centre']) / 2:.0f}; "
      f"to the near edge of {channel_slices[0]} {root_xs[0] - first[1]:.0f} um, of {channel_slices[-1]} {last[0] - root_xs[-1]:.0f} um")
if "phase_bus_fence" in summary:
    fence = summary["phase_bus_fence"]
    outside = [root for root in roots if not (fence[0] <= centre_of(root)[0] <= fence[2] and fence[1] <= centre_of(root)[1] <= fence[3])]
    print(f"phase-bus fence x {fence[0]:.2f} to {fence[2]:.2f}, y {fence[1]:.2f} to {fence[3]:.2f}, "
          f"{len(roots) - len(outside)} of {len(roots)} root registers inside")


def driver_of(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    for other in net.getITerms():
        if other.isOutputSignal():
            return other.getInst()
    return None


# longest table-load hop as placed: a cfg_regs register to a channel table's address, data or control pin, through
# buffers
table_hops = {}
for name, inst in macros.items():
    kind, index = names[name]
    if kind != "table":
        continue
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith(("A_DIN", "A_ADDR", "A_WEN", "A_MEN")):
            continue
        source, steps = driver_of(iterm), 0
        while source is not None and source.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dly")) and steps < 50:
            source, steps = driver_of(next(item for item in source.getITerms() if item.isInputSignal())), steps + 1
        if source is None or not plain(source.getName()).startswith(prefix + "u_cfg_regs/"):
            continue
        pin = iterm.getBBox()
        pin_at = ((um(pin.xMin()) + um(pin.xMax())) / 2, (um(pin.yMin()) + um(pin.yMax())) / 2)
        distance = abs(pin_at[0] - centre_of(source)[0]) + abs(pin_at[1] - centre_of(source)[1])
        if index not in table_hops or distance > table_hops[index][0]:
            table_hops[index] = (distance, plain(source.getName()), iterm.getMTerm().getName())
if not table_hops:
    sys.exit("floorplan_figures: no cfg_regs register drives a channel table")
for index, (distance, source, pin) in sorted(table_hops.items()):
    print(f"table-load hop as placed, channel {index}: {distance:.0f} um (x plus y), {source} to {pin}")

# cells in the rows beside each channel's table, above its fence, by unit
beside = {}
for name, box in regions.items():
    if name not in summary["slices"]:
        continue
    left, right = summary["slices"][name]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType() != "CORE":
            continue
        x, y = centre_of(inst)
        if left <= x < right and y > box[3]:
            leaf = inst.getName().split("/")[-1]
            if re.match(r"(wire|max_length|split|rebuffer|hold|place|fanout|load_slew|input|output|max_cap)\d+$", leaf):
                unit = "(repair buffers)"
            else:
                unit = inst.getName().split("/")[0] if "/" in inst.getName() else f"(top level: {inst.getMaster().getName()})"
            beside[unit] = beside.get(unit, 0) + 1
print(f"cells beside the tables, above the fences: {sum(beside.values())}")
for unit, count in sorted(beside.items(), key=lambda item: -item[1]):
    print(f"  {unit:<40} {count}")
