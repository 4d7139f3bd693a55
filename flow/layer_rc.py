import argparse
import os
import shlex
import sys
from collections import defaultdict

import numpy
import odb
from openroad import Design, Tech

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (pF) and summed resistance (kohm) of every net, by plain name."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * {"OHM": 1e-3, "KOHM": 1.0}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = words[1]
                name = names.get(name, name)
                net = nets[plain(name)] = {"total": float(words[2]), "cap": 0.0, "res": 0.0}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif net is not None and section == "*CAP" and len(words) in (3, 4):
                net["cap"] += float(words[-1])
            elif net is not None and section == "*RES" and len(words) == 4:
                net["res"] += float(words[3])
            elif net is not None and section == "*CONN" and key in ("*I", "*P"):
                continue
            elif section is None and key.startswith("*"):
                continue
            elif section == "map":
                continue
            else:
                sys.exit(f"{path}:{number}: line not understood: {line.strip()}")
    if cap_unit is None or res_unit is None or not nets:
        sys.exit(f"{path}: no units or no nets")
    for net in nets.values():
        net["total"] *= cap_unit
        net["cap"] *= cap_unit
        net["res"] *= res_unit
    return nets


def via_cuts(via, cache):
    if via.getName() not in cache:
        cuts = defaultdict(int)
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "CUT":
                cuts[layer.getName()] += 1
        cache[via.getName()] = dict(cuts)
    return cache[via.getName()]


def wire_usage(net, via_cache):
    """Per layer: length (um) and length scaled to default width; per cut layer: vias as cut conductance sums."""
    tech = net.getBlock().getTech()
    scale = net.getBlock().getDbUnitsPerMicron()
    length = defaultdict(float)
    squares = defaultdict(float)
    cuts = defaultdict(float)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    rule = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            rule = None
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if point is not None and layer is not None:
                step = (abs(x - point[0]) + abs(y - point[1])) / scale
                width = layer.getWidth()
                if rule is not None:
                    width = rule.getWidth()
                length[layer.getName()] += step
                squares[layer.getName()] += step * layer.getWidth() / width
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for cut, count in via_cuts(via, via_cache).items():
                cuts[cut] += 1.0 / count
            layer = decoder.getLayer()
    return length, squares, cuts


def nnls(matrix, target, rounds=200):
    """Lawson and Hanson's non-negative least squares."""
    columns = matrix.shape[1]
    solution = numpy.zeros(columns)
    active = numpy.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-12 * numpy.abs(gradient).max()
    for _ in range(rounds):
        if active.all() or gradient[~active].max(initial=-1) <= tolerance:
            break
        candidate = numpy.where(~active, gradient, -numpy.inf).argmax()
        active[candidate] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if (trial[active] > 0).all():
                solution = trial
                break
            blocked = active & (trial <= 0)
            steps = solution[blocked] / (solution[blocked] - trial[blocked])
            solution = solution + steps.min() * (trial - solution)
            active &= solution > 1e-15
            solution[~active] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def fit(rows, target, weights, names):
    solution = nnls(rows * weights[:, None], target * weights)
    predicted = rows @ solution
    relative = (predicted - target) / target
    determination = 1.0 - ((predicted - target) ** 2).sum() / ((target - target.mean()) ** 2).sum()
    summary = {
        "r2": determination,
        "rms_pct": 100 * numpy.sqrt((relative ** 2).mean()),
        "median_pct": 100 * numpy.median(relative),
        "p90_pct": 100 * numpy.percentile(numpy.abs(relative), 90),
        "sum_pct": 100 * (predicted.sum() / target.sum() - 1),
    }
    return dict(zip(names, solution)), summary


def stock_values(path):
    values = {}
    with open(path) as stock:
        for line in stock:
            words = line.split()
            if len(words) >= 5 and words[0] == "set_layer_rc":
                options = dict(zip(words[1::2], words[2::2]))
                name = options.get("-layer", options.get("-via"))
                values[name] = (float(options["-resistance"]), float(options.get("-capacitance", "nan")))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True, help="label of the run in the generated file's first line")
    parser.add_argument("--output", default="flow/layer_rc_slow.tcl")
    parser.add_argument("--min-length", type=float, default=5.0, help="shortest net in the fit, um")
    options = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        sys.exit("FLOW_HOME is not set")
    for path in (options.database, options.spef):
        if not os.path.isfile(path):
            sys.exit(f"{path}: no such file")

    extracted = read_spef(options.spef)
    pin_gap = max(abs(net["total"] - net["cap"]) / max(net["total"], 1e-9) for net in extracted.values())
    print(f"layer_rc: {len(extracted)} nets in the SPEF; largest gap between *D_NET total and its *CAP sum "
          f"{100 * pin_gap:.3f}%")

    tech = Tech()
    design = Design(tech)
    design.readDb(options.database)
    block = design.getBlock()

    # usage of every routed net
    via_cache = {}
    usage = []
    clock_length = defaultdict(float)
    clock_squares = defaultdict(float)
    skipped = defaultdict(int)
    decoded = stored = 0.0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        name = plain(net.getName())
        if name not in extracted:
            skipped["not in the SPEF"] += 1
            continue
        length, squares, cuts = wire_usage(net, via_cache)
        decoded += sum(length.values())
        stored += net.getWire().getLength() / block.getDbUnitsPerMicron()
        if net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None:
            for layer in length:
                clock_length[layer] += length[layer]
                clock_squares[layer] += squares[layer]
        if net.getNonDefaultRule() is not None:
            skipped["non-default rule"] += 1
            continue
        if sum(length.values()) < options.min_length:
            skipped["shorter than the least length"] += 1
            continue
        usage.append((name, length, squares, cuts))
    print(f"layer_rc: decoded wire length {decoded:.0f} um, stored {stored:.0f} um")
    if abs(decoded - stored) > 0.02 * stored:
        sys.exit("layer_rc: the decoded wire length is not the database's")
    if len(usage) < 1000:
        sys.exit(f"layer_rc: only {len(usage)} nets to fit")
    print(f"layer_rc: {len(usage)} nets fitted; left out " + ", ".join(f"{count} {why}" for why, count in skipped.items()))

    # capacitance per um of each routing layer
    lengths = numpy.array([[length[layer] for layer in ROUTING_LAYERS] for _, length, _, _ in usage])
    totals = numpy.array([extracted[name]["total"] for name, _, _, _ in usage])
    weights = 1.0 / numpy.sqrt(lengths.sum(axis=1))
    capacitance, cap_fit = fit(lengths, totals, weights, ROUTING_LAYERS)

    # residual by net length
    predicted = lengths @ numpy.array([capacitance[layer] for layer in ROUTING_LAYERS])
    net_length = lengths.sum(axis=1)
    for low, high in ((5, 20), (20, 50), (50, 100), (100, 300), (300, 1e9)):
        chosen = (net_length >= low) & (net_length < high)
        if chosen.any():
            error = predicted[chosen] / totals[chosen] - 1
            print(f"layer_rc: nets of {low} to {high:.0f} um: {chosen.sum()}, capacitance residual median "
                  f"{100 * numpy.median(error):+.1f}%, sum {100 * (predicted[chosen].sum() / totals[chosen].sum() - 1):+.1f}%")

    # resistance per um at default width, and per cut
    squares = numpy.array([[sq[layer] for layer in ROUTING_LAYERS] for _, _, sq, _ in usage])
    cuts = numpy.array([[cut[layer] for layer in CUT_LAYERS] for _, _, _, cut in usage])
    resistances = numpy.array([extracted[name]["res"] for name, _, _, _ in usage])
    keep = resistances > 0
    resistance, res_fit = fit(numpy.hstack([squares, cuts])[keep], resistances[keep], weights[keep],
                              ROUTING_LAYERS + CUT_LAYERS)

    # layers with too little wire keep the platform's values
    stock = stock_values(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/setRC.tcl"))
    used = lengths.sum(axis=0)
    kept = []
    for i, layer in enumerate(ROUTING_LAYERS):
        if used[i] < 1000:
            resistance[layer], capacitance[layer] = stock[layer]
            kept.append(layer)
    for i, cut in enumerate(CUT_LAYERS):
        if cuts[:, i].sum() < 100:
            resistance[cut] = stock[cut][0]
            kept.append(cut)
    if kept:
        print(f"layer_rc: too little wire to fit on {', '.join(kept)}; the platform's values are kept")

    # wire defaults by the layer mix
    signal_res = sum(resistance[layer] * used[i] for i, layer in enumerate(ROUTING_LAYERS)) / used.sum()
    signal_cap = sum(capacitance[layer] * used[i] for i, layer in enumerate(ROUTING_LAYERS)) / used.sum()
    clock_total = sum(clock_length.values())
    if clock_total > 0:
        clock_res = sum(resistance[layer] * clock_squares[layer] for layer in ROUTING_LAYERS) / clock_total
        clock_cap = sum(capacitance[layer] * clock_length[layer] for layer in ROUTING_LAYERS) / clock_total
    else:
        clock_res, clock_cap = signal_res, signal_cap

    # report against the platform's values
    print(f"layer_rc: capacitance fit r2 {cap_fit['r2']:.4f}, rms {cap_fit['rms_pct']:.1f}%, "
          f"median {cap_fit['median_pct']:+.1f}%, p90 {cap_fit['p90_pct']:.1f}%, sum {cap_fit['sum_pct']:+.2f}%")
    print(f"layer_rc: resistance fit r2 {res_fit['r2']:.4f}, rms {res_fit['rms_pct']:.1f}%, "
          f"median {res_fit['median_pct']:+.1f}%, p90 {res_fit['p90_pct']:.1f}%, sum {res_fit['sum_pct']:+.2f}%")
    print(f"{'layer':10} {'length_um':>11} {'r_ohm_um':>9} {'stock':>9} {'c_ff_um':>8} {'stock':>8}")
    for i, layer in enumerate(ROUTING_LAYERS):
        stock_res, stock_cap = stock.get(layer, (float("nan"), float("nan")))
        print(f"{layer:10} {used[i]:11.0f} {1e3 * resistance[layer]:9.4f} {1e3 * stock_res:9.4f} "
              f"{1e3 * capacitance[layer]:8.4f} {1e3 * stock_cap:8.4f}")
    print(f"{'cut':10} {'cuts':>11} {'r_ohm':>9} {'stock':>9}")
    for i, cut in enumerate(CUT_LAYERS):
        stock_res = stock.get(cut, (float("nan"),))[0]
        print(f"{cut:10} {cuts[:, i].sum():11.0f} {1e3 * resistance[cut]:9.3f} {1e3 * stock_res:9.3f}")

    # layer rc commands
    command = " ".join(shlex.quote(word) for word in ["openroad", "-python", "flow/layer_rc.py"] + sys.argv[1:])
    with open(options.output + ".tmp", "w") as out:
        out.write(f"# generated from run {options.run} by: {command}\n")
        out.write(f"# {len(usage)} nets; capacitance rms {cap_fit['rms_pct']:.1f}%, resistance rms {res_fit['rms_pct']:.1f}%\n")
        for layer in ROUTING_LAYERS:
            out.write(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.5E} "
                      f"-capacitance {capacitance[layer]:.5E}\n")
        out.write(f"set_wire_rc -signal -resistance {signal_res:.5E} -capacitance {signal_cap:.5E}\n")
        out.write(f"set_wire_rc -clock -resistance {clock_res:.5E} -capacitance {clock_cap:.5E}\n")
        out.write("\n")
        for cut in CUT_LAYERS:
            out.write(f"set_layer_rc -via {cut} -resistance {resistance[cut]:.4E}\n")
    os.replace(options.output + ".tmp", options.output)
    print(f"layer_rc: wrote {options.output}")


if __name__ == "__main__":
    main()
