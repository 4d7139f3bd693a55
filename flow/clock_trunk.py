import json
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
from odb_design import dbu, load, setting, um  # noqa: E402

flow = Path(setting("FLOW_DIR"))
reports = Path(setting("REPORT_DIR"))
fanout = setting("CTS_TRUNK_FANOUT", int)
root_wire = setting("CLOCK_ROOT_WIRE_UM", float)
tap_sinks = setting("CTS_TAP_SINKS", int)
gate_span = setting("CTS_GATE_SPAN_UM", float)
halo = setting("MACRO_HALO_UM", float)

tech, design = load(database=str(flow / "3_place.odb"), liberty=False)
block = design.getBlock()
db = block.getDataBase()
trunk_master = db.findMaster(setting("CTS_TRUNK_BUFFER"))
tap_master = db.findMaster(setting("CTS_TAP_BUFFER"))
floorplan = json.loads((reports / "floorplan.json").read_text())
core = floorplan["core"]
slices = floorplan["slices"]


def point(iterm):
    ok, x, y = iterm.getAvgXY()
    if not ok:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return um(block, x), um(block, y)


def slice_of(x):
    for name, (left, right) in slices.items():
        if left <= x < right:
            return name
    return min(slices, key=lambda name: min(abs(x - slices[name][0]), abs(x - slices[name][1])))


# The spine runs midway between the SRAMs on the south edge and those on the north edge, which is the middle of the
# logic band that every slice shares.
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
south = [um(block, box.yMax()) for box in macros if um(block, box.yMin()) < (core[1] + core[3]) / 2]
north = [um(block, box.yMin()) for box in macros if um(block, box.yMin()) >= (core[1] + core[3]) / 2]
band = (max(south, default=core[1]), min(north, default=core[3]))
spine_y = (band[0] + band[1]) / 2

created = {"buffers": 0, "nets": 0}


def buffer(name, master, x, y, loads):
    """A buffer at x, y whose new output net drives the given input pins. Net and cell names differ, as Verilog needs."""
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(dbu(block, x) - master.getWidth() // 2, dbu(block, y))
    inst.setPlacementStatus("PLACED")
    net = odb.dbNet_create(block, f"{name}_out")
    net.setSigType("CLOCK")
    for mterm in master.getMTerms():
        if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "OUTPUT":
            inst.findITerm(mterm.getName()).connect(net)
    for load in loads:
        load.connect(net)
    created["buffers"] += 1
    created["nets"] += 1
    return inst.findITerm("A"), (x, y)


def clusters(items, count):
    """k-means on (pin, x, y), seeded from the items in x order."""
    items = sorted(items, key=lambda item: (item[1], item[2]))
    size = len(items) / count
    centres = []
    for k in range(count):
        part = items[int(k * size):int((k + 1) * size)]
        centres.append((sum(p[1] for p in part) / len(part), sum(p[2] for p in part) / len(part)))
    for _ in range(25):
        groups = [[] for _ in centres]
        for item in items:
            nearest = min(range(len(centres)), key=lambda k: (item[1] - centres[k][0]) ** 2 + (item[2] - centres[k][1]) ** 2)
            groups[nearest].append(item)
        groups = [group for group in groups if group]
        centres = [(sum(p[1] for p in g) / len(g), sum(p[2] for p in g) / len(g)) for g in groups]
    return groups, centres


def chunks(items, limit):
    count = math.ceil(len(items) / limit)
    size = len(items) / count
    return [items[int(k * size):int((k + 1) * size)] for k in range(count)]


def clone_gates(clock):
    """A clock gate whose registers spread over several slices, or further than the span within one, gets a copy for
    each group of them, so that no gated tree crosses the die."""
    net = block.findNet(clock)
    clones = 0
    for iterm in list(net.getITerms()):
        gate = iterm.getInst()
        if gate.getMaster().findMTerm("GCLK") is None:
            continue
        gated = gate.findITerm("GCLK").getNet()
        if gated is None:
            continue
        by_slice = {}
        for load in gated.getITerms():
            if load.getInst() != gate:
                x, y = point(load)
                by_slice.setdefault(slice_of(x), []).append((load, x, y))
        groups = []
        for items in by_slice.values():
            xs, ys = [item[1] for item in items], [item[2] for item in items]
            span = max(xs) - min(xs) + max(ys) - min(ys)
            if span > gate_span and len(items) > 1:
                groups += clusters(items, min(len(items), math.ceil(span / gate_span)))[0]
            else:
                groups.append(items)
        if len(groups) < 2:
            continue
        inputs = [(term.getMTerm().getName(), term.getNet()) for term in gate.getITerms()
                  if term.isInputSignal() and term.getNet() is not None]
        for k, group in enumerate(groups):
            x = sum(item[1] for item in group) / len(group)
            y = sum(item[2] for item in group) / len(group)
            if k == 0:
                copy = gate
            else:
                copy = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_clone_{k}")
                for name, input_net in inputs:
                    copy.findITerm(name).connect(input_net)
                output = odb.dbNet_create(block, f"{gated.getName()}_clone_{k}")
                output.setSigType("CLOCK")
                copy.findITerm("GCLK").connect(output)
                for item in group:
                    item[0].disconnect()
                    item[0].connect(output)
                clones += 1
            copy.setLocation(dbu(block, x), dbu(block, y))
            copy.setPlacementStatus("PLACED")
    print(f"trunk: {clock} clock gates copied {clones} times for their spread registers")


def build(clock, root_at):
    net = block.findNet(clock)
    registers, gates, srams = [], [], []
    for iterm in list(net.getITerms()):
        master = iterm.getInst().getMaster()
        if master.isBlock():
            srams.append(iterm)
        elif master.findMTerm("GCLK") is not None:
            gates.append(iterm)
        else:
            registers.append(iterm)
        iterm.disconnect()
    short = clock.replace("_clk", "")

    # taps over the registers of each slice; each SRAM gets a tap of its own just outside its halo
    loads = {}
    count = 0
    by_slice = {}
    for iterm in registers:
        x, y = point(iterm)
        by_slice.setdefault(slice_of(x), []).append((iterm, x, y))
    for name, items in by_slice.items():
        groups, centres = clusters(items, math.ceil(len(items) / tap_sinks))
        for group, (x, y) in zip(groups, centres):
            pin, place = buffer(f"clock_tap_{short}_{count}", tap_master, x, y, [item[0] for item in group])
            loads.setdefault(name, []).append((pin, *place))
            count += 1
    for k, iterm in enumerate(srams):
        x, y = point(iterm)
        y = y + halo + 2 if y < spine_y else y - halo - 6
        pin, place = buffer(f"clock_sram_{short}_{k}", tap_master, x, y, [iterm])
        loads.setdefault(slice_of(x), []).append((pin, *place))
    for iterm in gates:
        x, y = point(iterm)
        loads.setdefault(slice_of(x), []).append((iterm, x, y))

    # ribs: upright branches in each slice, each driving at most the fanout limit, taken in x order
    ribs = []
    for name in slices:
        if name not in loads:
            continue
        for part in chunks(sorted(loads[name], key=lambda item: (item[1], item[2])), fanout):
            x = sum(item[1] for item in part) / len(part)
            pin, place = buffer(f"clock_rib_{short}_{len(ribs)}", trunk_master, x, spine_y, [item[0] for item in part])
            ribs.append((pin, *place))

    # spine segments until the root's own fanout is within the limit
    level = ribs
    depth = 0
    while len(level) > fanout:
        upper = []
        for part in chunks(sorted(level, key=lambda item: item[1]), fanout):
            x = sum(item[1] for item in part) / len(part)
            pin, place = buffer(f"clock_spine_{short}_{depth}_{len(upper)}", trunk_master, x, spine_y,
                                [item[0] for item in part])
            upper.append((pin, *place))
        level = upper
        depth += 1

    # The root drives its spine buffers across the die. Run 12 read a 0.351 ns transition at a spine buffer 2,035 um
    # from the root (Manhattan) and under 0.3 ns at one 1,177 um away, so a root wire longer than CLOCK_ROOT_WIRE_UM
    # gets repeaters on the spine's line, evenly spaced; the balance buffers below the taps even out the delay.
    driven, repeaters = [], 0
    for pin, x, y in level:
        length = abs(x - root_at[0]) + abs(y - root_at[1])
        pieces = math.ceil(length / root_wire)
        for k in range(pieces - 1, 0, -1):
            at = root_at[0] + (x - root_at[0]) * k / pieces
            pin, (x, y) = buffer(f"clock_spine_{short}_repeat_{repeaters}", trunk_master, at, spine_y, [pin])
            repeaters += 1
        driven.append((pin, x, y))
    level = driven
    root, _ = buffer(f"clock_root_{short}", trunk_master, *root_at, [item[0] for item in level])
    root.connect(net)
    print(f"trunk: {clock} {len(registers)} registers on {count} taps, {len(srams)} SRAM taps, {len(gates)} clock gates, "
          f"{len(ribs)} ribs, {depth} spine levels, {repeaters} root wire repeaters, root fanout {len(level)}")
    return count


def port_point(name):
    bterm = block.findBTerm(name)
    box = bterm.getBBox()
    return um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)


# The core clock's root sits in the first rows above the channel between the frequency-program banks, and the link
# clock's root in the first column inside the west edge.
clone_gates("core_clk")
clone_gates("link_clk")
x, y = port_point("core_clk")
build("core_clk", (x, band[0] + halo + 2 if y < spine_y else band[1] - halo - 6))
x, y = port_point("link_clk")
build("link_clk", (core[0] + 4, y))
print(f"trunk: spine at y {spine_y:.2f} um, {created['buffers']} buffers")
design.writeDb(str(flow / "4_1_trunk.odb"))
