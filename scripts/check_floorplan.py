#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

import odb  # noqa: E402
from odb_design import natural, plain  # noqa: E402
from scan import SYNCHRONIZERS, clock_root, driver  # noqa: E402

# targets of the statement of work (Targets) and the architecture (Floorplan, Scan)
UTILIZATION = 0.52
ASPECT = 5.0
HALO_UM = 40.0
CHANNEL_UM = 40.0
CHAINS = 8
TOP_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PROGRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"

failures = []
# items that the level of the placement given does not settle: named, with the level that judges them
later = []


def check(ok, what, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {what}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(what)


def settings(path):
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    found = {}
    for line in text.splitlines():
        if match := re.match(r"^([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*?)\s*$", line):
            found[match[1]] = match[2]
    return found


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return database.getChip().getBlock()


def um(block, value):
    return block.dbuToMicrons(value)


def box_um(block, box):
    return tuple(um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_of(block, insts):
    return sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight()) for inst in insts)


def pins_face(block, inst):
    """The edge of a macro that all its signal pins lie on, after its orientation."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        y = (pin.yMin() + pin.yMax()) / 2
        x = (pin.xMin() + pin.xMax()) / 2
        distances = {"south": y - box.yMin(), "north": box.yMax() - y, "west": x - box.xMin(), "east": box.xMax() - x}
        sides.add(min(distances, key=distances.get))
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--floorplan", default="build/flow/2_floorplan.odb")
    parser.add_argument("--config", default=["flow/config.mk"], nargs="+",
                        help="the flow's settings, later files over earlier ones (a derivative's file after flow/config.mk)")
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--pin-order", default="flow/pin_order.csv")
    parser.add_argument("--level", choices=("legal", "global"), default="legal",
                        help="legal: the legalized placement, every item; global: the stitched global placement, "
                             "where halos and the fences' outlines are not yet held")
    args = parser.parse_args()

    def legal_only(what):
        # the global placer spreads cells over halos and fence edges, and legalizing moves them out: such an item is
        # judged on the legalized placement only
        if args.level == "legal":
            return False
        later.append(what)
        print(f"LATER {what}: needs the legalized placement (make check-floorplan on the placed database)")
        return True

    config = {}
    for path in args.config:
        config.update(settings(path))
    channels = int(os.environ.get("NUM_CHANNELS", config.get("NUM_CHANNELS", "0")))
    modules = json.loads((Path(args.reports) / "synth_units.json").read_text())["instances"]

    # flow settings
    check(abs(float(config["CORE_UTILIZATION"]) - UTILIZATION) < 1e-6, "setting CORE_UTILIZATION", config["CORE_UTILIZATION"])
    check(abs(float(config["CORE_ASPECT"]) - ASPECT) < 1e-6, "setting CORE_ASPECT", config["CORE_ASPECT"])
    check(float(config["MACRO_HALO_UM"]) >= HALO_UM, "setting MACRO_HALO_UM", config["MACRO_HALO_UM"])
    check(float(config["MACRO_CHANNEL_UM"]) >= CHANNEL_UM, "setting MACRO_CHANNEL_UM", config["MACRO_CHANNEL_UM"])
    check(int(config["SCAN_CHAINS"]) == CHAINS, "setting SCAN_CHAINS", config["SCAN_CHAINS"])
    check(config["MAX_ROUTING_LAYER"] == TOP_LAYER, "setting MAX_ROUTING_LAYER", config["MAX_ROUTING_LAYER"])
    check(FREE_LAYER not in (config["PIN_LAYER_NORTH_SOUTH"], config["PIN_LAYER_EAST_WEST"]), "setting pin layers",
          f"{config['PIN_LAYER_NORTH_SOUTH']} and {config['PIN_LAYER_EAST_WEST']}")

    # starting utilization, from the floorplan
    start = read(args.floorplan)
    core = box_um(start, start.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = [inst for inst in start.getInsts() if not inst.getMaster().isBlock()]
    macros = [inst for inst in start.getInsts() if inst.getMaster().isBlock()]
    starting = (area_of(start, cells) + area_of(start, macros)) / core_area
    check(abs(starting - UTILIZATION) <= 0.005, "starting utilization", f"{100 * starting:.2f}% of {core_area:.0f} um2")

    block = read(args.placed)
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width / height - ASPECT) / ASPECT < 0.01, "core outline 5:1, long edges north and south",
          f"{width:.2f} x {height:.2f} um")
    check(abs((die[2] - die[0]) / (die[3] - die[1]) - ASPECT) / ASPECT < 0.01, "die outline 5:1",
          f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    placed_util = (area_of(block, cells) + area_of(block, macros)) / (width * height)
    print(f"INFO utilization as placed {100 * placed_util:.2f}%, {len(cells)} cells")
    check(all(inst.isPlaced() for inst in block.getInsts()), "every instance placed")

    # macros: rows, orientation, pins towards the logic, spacing
    channel_units = sorted((path for path, module in modules.items() if module == "harmonic_channel" and "/" not in path), key=natural)
    check(len(channel_units) == channels, "channel count", f"{len(channel_units)} channels, NUM_CHANNELS {channels}")
    tables = [inst for inst in macros if inst.getMaster().getName() == TABLE]
    programs = [inst for inst in macros if inst.getMaster().getName() == PROGRAM]
    check(len(tables) == channels + 2 and len(programs) == 2 and len(macros) == channels + 4, "macro count",
          f"{len(tables)} x 256x32, {len(programs)} x 512x32")
    for inst in tables:
        box = box_um(block, inst.getBBox())
        check(inst.getOrient() == "R0" and abs(box[3] - core[3]) < 0.01 and pins_face(block, inst) == {"south"},
              f"{plain(inst.getName())} in R0 on the north edge, pins south", f"{inst.getOrient()} at y {box[1]:.2f}")
    for inst in programs:
        box = box_um(block, inst.getBBox())
        check(inst.getOrient() == "MX" and abs(box[1] - core[1]) < 0.01 and pins_face(block, inst) == {"north"},
              f"{plain(inst.getName())} in MX on the south edge, pins north", f"{inst.getOrient()} at y {box[1]:.2f}")
    boxes = [(plain(inst.getName()), box_um(block, inst.getBBox())) for inst in macros]
    for index, (name, box) in enumerate(boxes):
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        grid = all(round(value * 1000) % 5 == 0 for value in box)
        check(inside and grid, f"{name} inside the core on the manufacturing grid")
        for other, second in boxes[index + 1:]:
            apart = max(second[0] - box[2], box[0] - second[2], second[1] - box[3], box[1] - second[3])
            if apart < CHANNEL_UM - 1e-6:
                check(False, f"channel between {name} and {other}", f"{apart:.2f} um")

    # halos: no cell within the halo of a macro
    intruders = []
    for inst in cells:
        cell = box_um(block, inst.getBBox())
        for name, box in boxes:
            if cell[2] > box[0] - HALO_UM and cell[0] < box[2] + HALO_UM and cell[3] > box[1] - HALO_UM and cell[1] < box[3] + HALO_UM:
                intruders.append(plain(inst.getName()))
                break
    if not legal_only(f"no cell within {HALO_UM:g} um of a macro"):
        check(not intruders, f"no cell within {HALO_UM:g} um of a macro",
              f"{len(intruders)} cells, such as {intruders[:3]}" if intruders else "")

    # fences: every channel's cells inside its own exclusive region
    regions = {region.getName(): region for region in block.getRegions()}
    hold = config.get("PHASE_BUS_HOLD_UM", "").strip()
    check(set(regions) == {f"channel{k}" for k in range(channels)} | ({"phase_bus"} if hold else set()),
          "one region for each channel" + (" and the phase-bus fence" if hold else ""), f"{sorted(regions)}")
    for k, path in enumerate(channel_units):
        region = regions.get(f"channel{k}")
        if region is None:
            check(False, f"region channel{k}")
            continue
        fence = [box_um(block, box) for box in region.getBoundaries()]

        def inside(inst):
            box = box_um(block, inst.getBBox())
            return any(f[0] - 1e-6 <= box[0] and box[2] <= f[2] + 1e-6 and f[1] - 1e-6 <= box[1] and box[3] <= f[3] + 1e-6
                       for f in fence)

        group = [group for group in region.getGroups()]
        members = [inst for group in group for inst in group.getInsts()]
        outside = [inst for inst in members if not inside(inst)]
        # repair buffers carry the name of the module that drives them wherever they stand; all other cells of the
        # channel belong to its fence
        logic = [inst for inst in cells if plain(inst.getName()).startswith(path + "/")
                 and not re.match(r"sg13g2_(buf|inv)_\d+$", inst.getMaster().getName())]
        strays = [inst for inst in logic if inst.getGroup() is None or inst.getGroup().getRegion() is None
                  or inst.getGroup().getRegion().getName() != region.getName()]
        # the fence's members are settled at global placement; their places only once legalized
        check(region.getRegionType() == "EXCLUSIVE" and not strays, f"channel {k} logic in its fence's group",
              f"{len(members)} cells, {len(strays)} of its logic cells not in the fence")
        if not legal_only(f"channel {k} inside its fence"):
            check(not outside, f"channel {k} inside its fence", f"{len(members)} cells, {len(outside)} outside")
        table = [inst for inst in tables if plain(inst.getName()).startswith(path + "/")]
        centre = (box_um(block, table[0].getBBox())[0] + box_um(block, table[0].getBBox())[2]) / 2 if table else None
        check(table and any(f[0] <= centre <= f[2] for f in fence), f"channel {k} table above its fence")

    # phase-bus root near the middle of the centre slice, where the level sets its fence
    if hold and "phase_bus" in regions:
        region = regions["phase_bus"]
        fence = [box_um(block, box) for box in region.getBoundaries()]
        members = [inst for group in region.getGroups() for inst in group.getInsts()]
        unit_cells = [inst for inst in cells if any(plain(inst.getName()).startswith(path + "/")
                      for path, module in modules.items() if module == "phase_bus" and "/" not in path)
                      and not re.match(r"sg13g2_(buf|inv)_\d+$", inst.getMaster().getName())]
        member_names = {inst.getName() for inst in members}
        strays = [inst for inst in unit_cells if inst.getName() not in member_names]
        check(region.getRegionType() == "EXCLUSIVE" and members and not strays, "phase-bus cells in the fence's group",
              f"{len(members)} cells, {len(strays)} of the unit's cells not in the group")
        middle = (min(box_um(block, inst.getBBox())[2] for inst in programs)
                  + max(box_um(block, inst.getBBox())[0] for inst in programs)) / 2 if len(programs) == 2 else None
        span = (fence[0][0], fence[0][2]) if fence else (0.0, 0.0)
        check(middle is not None and span[0] <= middle <= span[1], "phase-bus fence across the middle of the centre slice",
              f"fence x {span[0]:.1f} to {span[1]:.1f} um, channel between the frequency-program banks at x {middle or 0:.1f} um")
        outside = [inst for inst in members if not any(f[0] - 1e-6 <= box_um(block, inst.getBBox())[0]
                   and box_um(block, inst.getBBox())[2] <= f[2] + 1e-6 and f[1] - 1e-6 <= box_um(block, inst.getBBox())[1]
                   and box_um(block, inst.getBBox())[3] <= f[3] + 1e-6 for f in fence)]
        if not legal_only("phase-bus cells inside their fence"):
            check(not outside, "phase-bus cells inside their fence", f"{len(members)} cells, {len(outside)} outside")

    # pins: sides, places and layers
    sides = {}
    for bterm in block.getBTerms():
        box = box_um(block, bterm.getBBox())
        layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            check(layers == {TOP_LAYER}, f"supply pin {bterm.getName()} on {TOP_LAYER}", f"{sorted(layers)}")
            continue
        edge = min({"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}.items(),
                   key=lambda item: item[1])[0]
        sides[bterm.getName()] = (edge, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, layers)
    wanted = {}
    for name in sides:
        if name.startswith("fe_"):
            wanted[name] = "north"
        elif name.startswith("drv_") or name in ("core_clk", "core_rst_n"):
            wanted[name] = "south"
        elif name.startswith("link_"):
            wanted[name] = "west"
        elif name.startswith("scan_") or name == "test_mode":
            wanted[name] = "east"
    wrong = [name for name in sides if wanted.get(name) != sides[name][0]]
    check(not wrong, "pin sides", f"{len(wrong)} wrong, such as {wrong[:4]}" if wrong else f"{len(sides)} pins")
    high = [name for name, side in sides.items() if FREE_LAYER in side[3] or not side[3]]
    check(not high, f"no pin on {FREE_LAYER}")
    table_of = {k: box_um(block, inst.getBBox()) for k, path in enumerate(channel_units)
                for inst in tables if plain(inst.getName()).startswith(path + "/")}
    phase = [box_um(block, inst.getBBox()) for inst in tables if not any(plain(inst.getName()).startswith(path + "/") for path in channel_units)]
    bank = [box_um(block, inst.getBBox()) for inst in programs]
    centre_after = 2 if channels <= 4 else 3
    if len(table_of) == channels and phase and len(bank) == 2:
        west, east = table_of[centre_after - 1][2], min(box[0] for box in phase)
        stray = [name for name in sides if name.startswith("fe_") and not west <= sides[name][1] <= east]
        check(not stray, "front-end pins between the last western table and the phase tables", f"{west:.1f} to {east:.1f} um")
        low, high_x = min(box[2] for box in bank), max(box[0] for box in bank)
        stray = [name for name in ("core_clk", "core_rst_n") if name in sides and not low <= sides[name][1] <= high_x]
        check(not stray, "core clock and reset between the frequency-program banks", f"{low:.1f} to {high_x:.1f} um")
        for k in range(channels):
            fence = regions.get(f"channel{k}")
            span = [box_um(block, box) for box in fence.getBoundaries()] if fence else []
            bits = [f"drv_sample[{16 * k + bit}]" for bit in range(16)]
            stray = [name for name in bits if name not in sides or not any(f[0] - 20 <= sides[name][1] <= f[2] + 20 for f in span)]
            check(not stray, f"channel {k} drive pins below its slice")

    # committed pin order against the layout, edge and order along it
    committed = [line.split(",") for line in Path(args.pin_order).read_text().splitlines()[2:] if line]
    along = {name: (side[1] if side[0] in ("north", "south") else side[2]) for name, side in sides.items()}
    placed_order = sorted(sides, key=lambda name: ({"north": 0, "south": 1, "west": 2, "east": 3}[sides[name][0]], along[name]))
    check([(row[0], row[2]) for row in committed] == [(sides[name][0], name) for name in placed_order],
          f"pin order as committed in {args.pin_order}")
    # layers and positions too, which the neighbours take from the same file: the pins stand where the floorplan
    # put them, so a file that a changed floorplan left behind fails here, not first in the views
    pins = {name: bterm for bterm in block.getBTerms() for name in [bterm.getName()]}
    moved = []
    for row in committed:
        bterm = pins.get(row[2])
        if bterm is None or len(row) != 6:
            moved.append(f"{row[2]}: not in the database" if bterm is None else f"unparsed line {','.join(row)}")
            continue
        box = bterm.getBBox()
        x, y = um(block, int((box.xMin() + box.xMax()) / 2)), um(block, int((box.yMin() + box.yMax()) / 2))
        layer = "/".join(sorted(sides[row[2]][3])) if row[2] in sides else ""
        if row[3] != layer or abs(float(row[4]) - x) > 0.0005 or abs(float(row[5]) - y) > 0.0005:
            moved.append(f"{row[2]}: committed {row[3]} {row[4]},{row[5]}, placed {layer} {x:.3f},{y:.3f}")
    check(not moved, f"pin layers and positions as committed in {args.pin_order}",
          f"{len(moved)} differ, such as {moved[:2]}; make pin-order regenerates the file" if moved else f"{len(committed)} pins")

    # routing layers: nothing on the chip grid's layer, tracks up to the top layer only
    used = {wire_box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
            for swire in net.getSWires() for wire_box in swire.getWires() if wire_box.getTechLayer() is not None}
    check(FREE_LAYER not in used, f"no supply wire on {FREE_LAYER}", f"{sorted(used)}")
    tracked = {grid.getTechLayer().getName() for grid in block.getTrackGrids()}
    check(FREE_LAYER not in tracked and TOP_LAYER in tracked, f"routing tracks up to {TOP_LAYER}", f"{sorted(tracked)}")

    # scan chains, traced in the database from each scan output back to its scan input
    flops = [inst for inst in cells if inst.getMaster().findMTerm("SCD") is not None]
    stitched = [inst for inst in flops if inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        print("INFO scan chains not stitched yet")
    else:
        seen, chains = set(), []
        for k in range(CHAINS):
            bterm = block.findBTerm(f"scan_out[{k}]")
            chain, net, broken = [], bterm.getNet() if bterm else None, None
            while net is not None:
                if any(term.getName() == f"scan_in[{k}]" for term in net.getBTerms()):
                    break
                source = driver(net)
                if source is None:
                    broken = f"no driver on {net.getName()}"
                    break
                inst = source.getInst()
                if inst.getMaster().findMTerm("SCD") is not None and source.getMTerm().getName() in ("Q", "Q_N"):
                    if inst.getName() in seen:
                        broken = f"{inst.getName()} reached twice"
                        break
                    seen.add(inst.getName())
                    chain.append(inst)
                    net = inst.findITerm("SCD").getNet()
                else:
                    inputs = [item for item in inst.getITerms() if item.isInputSignal()]
                    if len(inputs) != 1:
                        broken = f"{inst.getName()} ({inst.getMaster().getName()}) on the chain"
                        break
                    net = inputs[0].getNet()
            else:
                broken = broken or "no path to its scan input"
            chain.reverse()
            domains = {clock_root(inst.findITerm("CLK")) for inst in chain}
            last = chain[-1] if chain else None
            ends_first = False
            if last is not None:
                holder = None
                parts = plain(last.getName()).split("/")
                for end in range(len(parts) - 1, 0, -1):
                    prefix = "/".join(parts[:end])
                    if modules.get(prefix) in SYNCHRONIZERS:
                        holder = prefix
                        break
                q = last.findITerm("Q").getNet()
                ends_first = holder is not None and q is not None and any(
                    item.getMTerm().getName() == "D" and plain(item.getInst().getName()).startswith(holder + "/")
                    for item in q.getITerms())
            check(broken is None and len(domains) == 1 and not ends_first, f"scan chain {k}",
                  f"{len(chain)} flip-flops, domains {sorted(str(domain) for domain in domains)}"
                  + (f", {broken}" if broken else "") + (", ends on a synchronizer's first stage" if ends_first else ""))
            chains.append((k, len(chain), next(iter(domains)) if len(domains) == 1 else None))
        check(len(seen) == len(flops), "every scan flip-flop on a chain", f"{len(seen)} of {len(flops)}")
        by_domain = {}
        for k, length, domain in chains:
            by_domain.setdefault(domain, []).append(length)
        for domain, lengths in by_domain.items():
            check(max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)), f"chains of {domain} of equal length", f"{lengths}")

    if later:
        print(f"LATER: {len(later)} items not judged at the {args.level} level: {', '.join(later)}")
    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} checks missed at the {args.level} level")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
