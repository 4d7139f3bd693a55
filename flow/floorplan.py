import json
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
import scan  # noqa: E402
from odb_design import dbu, instance_modules, load, natural, plain, setting, tcl, um  # noqa: E402

LINK_UNITS = ("link_port", "cdc_fifo", "cfg_regs")
CHANNEL_UNIT = "harmonic_channel"
TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PROGRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"

flow = Path(setting("FLOW_DIR"))
reports = Path(setting("REPORT_DIR"))
channels = setting("NUM_CHANNELS", int)
utilization = setting("CORE_UTILIZATION", float)
aspect = setting("CORE_ASPECT", float)
halo = setting("MACRO_HALO_UM", float)
gap = setting("MACRO_CHANNEL_UM", float)
fence_gap = setting("FENCE_GAP_UM", float)
site_width, row_height = 0.48, 3.78
track_x, track_y = 0.48, 0.42


def snap(value, step):
    return round(value / step) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


tech, design = load(netlist=str(flow / "1_synth.v"))
block = design.getBlock()
modules = instance_modules(reports)

# synthesis buffers out, scan flip-flops in
tcl(design, "remove_buffers")
swapped = scan.swap(block)
print(f"scan: {swapped} flip-flops replaced by scan flip-flops")


# units of every instance
def unit(inst):
    parts = plain(inst.getName()).split("/")
    for end in range(1, len(parts)):
        prefix = "/".join(parts[:end])
        if prefix in modules:
            return prefix
    return None


channel_units = sorted((path for path, module in modules.items() if module == CHANNEL_UNIT and "/" not in path), key=natural)
if len(channel_units) != channels:
    sys.exit(f"floorplan: {len(channel_units)} harmonic_channel instances for NUM_CHANNELS {channels}")
centre_after = 2 if channels <= 4 else 3
slices = ["link"] + [f"channel{k}" for k in range(centre_after)] + ["centre"] + [f"channel{k}" for k in range(centre_after, channels)]


def slice_of(path):
    if path is None:
        return "centre"
    if modules[path] in LINK_UNITS:
        return "link"
    if path in channel_units:
        return f"channel{channel_units.index(path)}"
    return "centre"


logic_area = dict.fromkeys(slices, 0.0)
macros = {TABLE: [], PROGRAM: []}
cell_area = macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(block, master.getWidth()) * um(block, master.getHeight())
    if master.isBlock():
        if master.getName() not in macros:
            sys.exit(f"floorplan: unexpected macro {master.getName()}")
        macros[master.getName()].append(inst)
        macro_area += area
        continue
    cell_area += area
    where = slice_of(unit(inst))
    logic_area[where] += area

# ties are split to one for each load later; count them in now
for inst in block.getInsts():
    if inst.getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
        net = inst.findITerm("L_LO" if inst.getMaster().getName() == "sg13g2_tielo" else "L_HI").getNet()
        loads = 0 if net is None else len([iterm for iterm in net.getITerms() if iterm.isInputSignal()]) + len(net.getBTerms())
        cell_area += max(loads - 1, 0) * um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())

# core as held since RTL freeze, else at the starting utilization, 5:1
if os.environ.get("CORE_WIDTH_UM") and os.environ.get("CORE_HEIGHT_UM"):
    width = snap(setting("CORE_WIDTH_UM", float), site_width)
    height = snap(setting("CORE_HEIGHT_UM", float), row_height)
else:
    core_area = (cell_area + macro_area) / utilization
    height = snap(math.sqrt(core_area / aspect), row_height)
    width = snap(core_area / height, site_width)
# margins on the cells' grid, which initialize_floorplan counts from the die origin
margin_x = max(snap(setting("CORE_MARGIN_X_UM", float), site_width), site_width)
margin_y = max(snap(setting("CORE_MARGIN_Y_UM", float), row_height), row_height)
core = (margin_x, margin_y, margin_x + width, margin_y + height)
die = (0, 0, width + 2 * margin_x, height + 2 * margin_y)
# a hair above the last row, so that rounding keeps it
tcl(design, f"initialize_floorplan -die_area {{{' '.join(f'{v:.3f}' for v in die)}}} "
            f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3] + 0.001:.3f}}} -site CoreSite")
box = block.getCoreArea()
core = tuple(um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if abs(core[3] - core[1] - height) > 0.01 or abs(core[2] - core[0] - width) > 0.01:
    sys.exit(f"floorplan: rows cover {core} rather than {width:.2f} x {height:.2f} um")
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    tcl(design, f"make_tracks {layer} -x_offset 0 -x_pitch {track_x} -y_offset 0 -y_pitch {track_y}")
tcl(design, "make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
print(f"floorplan: core {width:.2f} x {height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um, "
      f"cells {cell_area:.0f} um2 with split ties, macros {macro_area:.0f} um2")

# macro sizes from the library
table_master = block.getDb().findMaster(TABLE)
program_master = block.getDb().findMaster(PROGRAM)
table_w, table_h = um(block, table_master.getWidth()), um(block, table_master.getHeight())
program_w, program_h = um(block, program_master.getWidth()), um(block, program_master.getHeight())
if len(macros[TABLE]) != channels + 2 or len(macros[PROGRAM]) != 2:
    sys.exit(f"floorplan: {len(macros[TABLE])} {TABLE} and {len(macros[PROGRAM])} {PROGRAM} instances")

# Slice widths give every slice the same logic density in the rows its cells may use, and room for its macros.
# A slice is a + b / density wide: a channel's fence lies below its table's halo and leaves the fence gap free,
# the centre loses its four macros and their halos.
pair_w = 2 * table_w + gap
fence_height = height - table_h - halo
centre_footprint = (pair_w + 2 * halo) * (table_h + program_h + 2 * halo)
fixed_part, logic_part, minimum = {}, {}, {}
for name in slices:
    if name.startswith("channel"):
        fixed_part[name], logic_part[name] = fence_gap, logic_area[name] / fence_height
        minimum[name] = table_w + 2 * halo
    elif name == "centre":
        fixed_part[name], logic_part[name] = centre_footprint / height, logic_area[name] / height
        minimum[name] = max(pair_w, 2 * program_w + gap) + 2 * halo
    else:
        fixed_part[name], logic_part[name] = 0.0, logic_area[name] / height
        minimum[name] = setting("LINK_SLICE_MIN_UM", float)
fixed = {}
while True:
    open_slices = [name for name in slices if name not in fixed]
    spare = width - sum(fixed.values()) - sum(fixed_part[name] for name in open_slices)
    density = sum(logic_part[name] for name in open_slices) / spare
    widths = {name: fixed.get(name, fixed_part[name] + logic_part[name] / density) for name in slices}
    short = [name for name in open_slices if widths[name] < minimum[name]]
    if not short:
        break
    for name in short:
        fixed[name] = minimum[name]
    if sum(fixed.values()) > width:
        sys.exit("floorplan: the macros do not fit across the core")
bounds, x = {}, core[0]
for name in slices:
    right = core[2] if name == slices[-1] else core[0] + snap(x - core[0] + widths[name], site_width)
    bounds[name] = (x, right)
    x = right
for name in slices:
    left, right = bounds[name]
    if name.startswith("channel"):
        free = (right - left - fence_gap) * fence_height
    elif name == "centre":
        free = (right - left) * height - centre_footprint
    else:
        free = (right - left) * height
    print(f"floorplan: slice {name:<9} x {left:8.2f} to {right:8.2f}, logic {logic_area[name]:9.0f} um2, "
          f"{100 * logic_area[name] / free:4.1f}% of its free rows")


# macros: tables and phase tables on the north edge in R0, programme banks on the south edge in MX
def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(dbu(block, x), dbu(block, y))
    inst.setPlacementStatus("FIRM")


placed = []
for inst in macros[TABLE]:
    holder = unit(inst)
    if holder in channel_units:
        left, right = bounds[f"channel{channel_units.index(holder)}"]
        place(inst, snap((left + right - table_w) / 2, track_x), core[3] - table_h, "R0")
        placed.append(("table", channel_units.index(holder), inst))
centre_left, centre_right = bounds["centre"]
middle = (centre_left + centre_right) / 2


def pair(macro_width):
    first = snap(middle - gap / 2 - macro_width, track_x)
    return first, snap_up(first + macro_width + gap, track_x)


phase_tables = sorted((inst for inst in macros[TABLE] if unit(inst) not in channel_units), key=lambda inst: natural(inst.getName()))
for bank, inst in enumerate(phase_tables):
    place(inst, pair(table_w)[bank], core[3] - table_h, "R0")
    placed.append(("phase_table", bank, inst))
for bank, inst in enumerate(sorted(macros[PROGRAM], key=lambda inst: natural(inst.getName()))):
    place(inst, pair(program_w)[bank], core[1], "MX")
    placed.append(("program", bank, inst))

# macro legality
boxes = []
for kind, index, inst in placed:
    box = inst.getBBox()
    ll = (um(block, box.xMin()), um(block, box.yMin()))
    ur = (um(block, box.xMax()), um(block, box.yMax()))
    if ll[0] < core[0] - 1e-6 or ll[1] < core[1] - 1e-6 or ur[0] > core[2] + 1e-6 or ur[1] > core[3] + 1e-6:
        sys.exit(f"floorplan: {inst.getName()} lies outside the core")
    if box.xMin() % 5 or box.yMin() % 5:
        sys.exit(f"floorplan: {inst.getName()} is off the manufacturing grid")
    for other_name, other in boxes:
        if not (ur[0] + gap <= other[0] + 1e-6 or other[2] + gap <= ll[0] + 1e-6
                or ur[1] + gap <= other[1] + 1e-6 or other[3] + gap <= ll[1] + 1e-6):
            sys.exit(f"floorplan: {inst.getName()} is closer than {gap} um to {other_name}")
    boxes.append((inst.getName(), (*ll, *ur)))

# Halos are rows cut around each macro, which keeps the placers out and the channels between SRAMs free for
# routing. Placement blockages would do the same but count against every fence's free area in the global placer.
# Row pieces narrower than the TopMetal1 strap pitch could miss every strap, so they go too.
strap_reach = setting("TOP_STRAP_PITCH_UM", float) + setting("TOP_STRAP_WIDTH_UM", float)
tcl(design, f"cut_rows -halo_width_x {halo} -halo_width_y {halo} -row_min_width {strap_reach}")

# pins
pitch_x = snap_up(setting("PIN_PITCH_UM", float), track_x)
pitch_y = snap_up(setting("PIN_PITCH_UM", float), track_y)
layer_ns = setting("PIN_LAYER_NORTH_SOUTH")
layer_ew = setting("PIN_LAYER_EAST_WEST")
pins = {}


def row_of(names, centre, pitch, step):
    first = centre - pitch * (len(names) - 1) / 2
    return {name: snap(first + i * pitch, step) for i, name in enumerate(names)}


def bus(name, width, start=0):
    return [f"{name}[{i}]" for i in range(start, start + width)]


table_boxes = {index: inst.getBBox() for kind, index, inst in placed if kind == "table"}
phase_boxes = [inst.getBBox() for kind, _, inst in placed if kind == "phase_table"]
program_boxes = [inst.getBBox() for kind, _, inst in placed if kind == "program"]

front = bus("fe_sum", 14) + bus("fe_delta", 14) + ["fe_valid"]
gap_left = um(block, table_boxes[centre_after - 1].xMax())
gap_right = um(block, min(box.xMin() for box in phase_boxes))
for name, x in row_of(front, (gap_left + gap_right) / 2, pitch_x, track_x).items():
    pins[name] = ("north", x)
for k in range(channels):
    box = table_boxes[k]
    names = bus("drv_sample", 16, 16 * k)
    if k == centre_after - 1:
        names.append("drv_valid")
    for name, x in row_of(names, um(block, box.xMin() + box.xMax()) / 2, pitch_x, track_x).items():
        pins[name] = ("south", x)
between = (um(block, min(box.xMax() for box in program_boxes)) + um(block, max(box.xMin() for box in program_boxes))) / 2
for name, x in row_of(["core_clk", "core_rst_n"], between, pitch_x, track_x).items():
    pins[name] = ("south", x)
link = (bus("link_in_data", 32) + ["link_in_valid", "link_in_ready", "link_clk", "link_rst_n"]
        + bus("link_out_data", 32) + ["link_out_valid", "link_out_ready"])
for name, y in row_of(link, (core[1] + core[3]) / 2, pitch_y, track_y).items():
    pins[name] = ("west", y)
chains = setting("SCAN_CHAINS", int)
for k in range(chains):
    lane = core[1] + (k + 0.5) * height / chains
    for name, y in row_of([f"scan_in[{k}]", f"scan_out[{k}]"], lane, pitch_y, track_y).items():
        pins[name] = ("east", y)
for name, y in row_of(["test_mode", "scan_en"], (core[1] + core[3]) / 2, pitch_y, track_y).items():
    pins[name] = ("east", y)

ports = {bterm.getName() for bterm in block.getBTerms()}
if set(pins) != ports:
    sys.exit(f"floorplan: ports without a place {sorted(ports - set(pins))[:8]}, places without a port {sorted(set(pins) - ports)[:8]}")
for name, (edge, along) in pins.items():
    if edge in ("north", "south"):
        location = (along, die[3] if edge == "north" else 0)
        tcl(design, f"place_pin -pin_name {{{name}}} -layer {layer_ns} -location {{{location[0]:.3f} {location[1]:.3f}}} "
                    f"-pin_size {{0.2 0.8}} -force_to_die_boundary")
    else:
        location = (die[2] if edge == "east" else 0, along)
        tcl(design, f"place_pin -pin_name {{{name}}} -layer {layer_ew} -location {{{location[0]:.3f} {location[1]:.3f}}} "
                    f"-pin_size {{0.8 0.2}} -force_to_die_boundary")

# ties next to their loads
for cell, pin in (("sg13g2_tielo", "L_LO"), ("sg13g2_tiehi", "L_HI")):
    tcl(design, f"repair_tie_fanout -separation 0 [get_name [get_property [lindex [get_lib_cells {cell}] 0] library]]/{cell}/{pin}")

# fences, one for each channel, below its table's halo
for k, path in enumerate(channel_units):
    left, right = bounds[f"channel{k}"]
    table_bottom = min(um(block, inst.getBBox().yMin()) for kind, index, inst in placed if kind == "table" and index == k)
    top = core[1] + math.floor((table_bottom - halo - core[1]) / row_height) * row_height
    region = odb.dbRegion_create(block, f"channel{k}")
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, dbu(block, snap(left + fence_gap / 2, site_width)), dbu(block, core[1]),
                     dbu(block, snap(right - fence_gap / 2, site_width)), dbu(block, top))
    group = odb.dbGroup_create(region, f"channel{k}")
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and unit(inst) == path:
            group.addInst(inst)


# The phase-bus root held near the middle of the centre slice, between the north and south macros' halos, where a
# derivative sets PHASE_BUS_HOLD_UM (width and height of the fence): the broadcast then runs about as far to either
# end channel. Unset, the placer puts the root where it will.
phase_bus_fence = None
if os.environ.get("PHASE_BUS_HOLD_UM"):
    hold_w, hold_h = (float(value) for value in setting("PHASE_BUS_HOLD_UM").split())
    band_low = core[1] + program_h + halo
    band_high = core[3] - table_h - halo
    band_middle = (band_low + band_high) / 2
    low = core[1] + round((band_middle - hold_h / 2 - core[1]) / row_height) * row_height
    high = low + round(hold_h / row_height) * row_height
    left = snap(middle - hold_w / 2, site_width)
    right = snap(middle + hold_w / 2, site_width)
    if low < band_low - 1e-6 or high > band_high + 1e-6:
        sys.exit(f"floorplan: the phase-bus fence {hold_w} x {hold_h} um does not fit between the macros' halos")
    region = odb.dbRegion_create(block, "phase_bus")
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, dbu(block, left), dbu(block, low), dbu(block, right), dbu(block, high))
    group = odb.dbGroup_create(region, "phase_bus")
    members = 0
    for inst in block.getInsts():
        holder = unit(inst)
        if not inst.getMaster().isBlock() and holder is not None and modules[holder] == "phase_bus":
            group.addInst(inst)
            members += 1
    if members == 0:
        sys.exit("floorplan: no phase_bus cells for the phase-bus fence")
    phase_bus_fence = (left, low, right, high)
    print(f"floorplan: phase-bus fence x {left:.2f} to {right:.2f}, y {low:.2f} to {high:.2f}, {members} cells, "
          f"centre slice middle x {middle:.2f}")

# Ties land on their loads, inside macros too; leave every cell to the placer.
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        inst.setPlacementStatus("NONE")

# starting utilization as placed
cell_area = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock())
final = (cell_area + macro_area) / (width * height)
print(f"floorplan: utilization {100 * final:.2f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros)")

summary = {
    "core": core, "die": die, "utilization": final, "cell_area": cell_area, "macro_area": macro_area,
    "slices": {name: bounds[name] for name in slices}, "centre_after": centre_after,
    "macros": [{"kind": kind, "index": index, "name": inst.getName(), "orient": inst.getOrient()} for kind, index, inst in placed],
    "pins": {name: edge for name, (edge, _) in pins.items()},
}
if phase_bus_fence is not None:
    summary["phase_bus_fence"] = phase_bus_fence
(reports / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
design.writeDb(str(flow / "2_1_floorplan.odb"))
