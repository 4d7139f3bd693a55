"""Finds the trunk nets whose wiring leaves Metal4 and Metal5 outside pin access, by the clock trunk check's own rule."""
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_clock_trunks as check  # noqa: E402


def trunk_nets(block, ports, gates):
    network = check.clock_network(block, ports, gates)
    return sorted((net for net, onward in network.values() if onward), key=lambda net: net.getName())


def misses(block, trunks, trunk_width):
    """{net name: [(layer, kind, width, length, box)]} of the pieces that fail the rule."""
    found = {}
    for net in trunks:
        if net.getWire() is None:
            found[net.getName()] = [("none", "no routing", 0.0, 0.0, (0, 0, 0, 0))]
            continue
        pieces, _ = check.wire_shapes(block, net)
        places = check.access_boxes(block, net)
        for layer, width, length, box in pieces:
            if layer in check.TRUNK_LAYERS:
                if width < trunk_width[layer] - 1e-6:
                    found.setdefault(net.getName(), []).append((layer, "narrow", width, length, box))
            elif not check.near(box, places):
                found.setdefault(net.getName(), []).append((layer, "off layer", width, length, box))
    return found


def classify(block, net, box):
    """A miss as the release record sorts them: a jog from a pin to where the trunk comes down (one end within pin
    access of a cell of the net), a link between two cells of the net (both ends within pin access of cells of
    the net), or a short piece (neither end)."""
    places = check.access_boxes(block, net)
    x0, y0, x1, y1 = box
    if x1 - x0 >= y1 - y0:
        ends = [(x0, y0, x0, y1), (x1, y0, x1, y1)]
    else:
        ends = [(x0, y0, x1, y0), (x0, y1, x1, y1)]
    touched = [[i for i, place in enumerate(places) if check.near(end, [place])] for end in ends]
    if touched[0] and touched[1] and not set(touched[0]) & set(touched[1]):
        return "two-cell link"
    if touched[0] or touched[1]:
        return "pin jog"
    return "short piece"


def setup(tech_lef=None, liberty=None, design=os.environ.get("DESIGN_FILE", "design.json")):
    import json
    widths = check.lef_widths(tech_lef or check.setting("TECH_LEF"))
    trunk_width = {name: check.WIDTH_FACTOR * widths[name] for name in check.TRUNK_LAYERS}
    gates = check.clock_gates(liberty or check.setting("SLOW_LIB"))
    ports = [clock["port"] for clock in json.loads(Path(design).read_text())["clocks"]]
    return trunk_width, gates, ports
