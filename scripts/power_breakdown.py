#!/usr/bin/env python3
"""Workload power of the sign-off by group and by unit, from its power table and the routed database."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

TRUNK_PREFIXES = ("clock_root", "clock_spine", "clock_rib", "clock_tap", "clock_sram")
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "hold", "max_cap", "max_length", "input", "output", "place",
                   "load_slew", "fanout", "delay")
GROUPS = [
    "clock trunk (root, spine, ribs, taps)",
    "clock gates",
    "clock balance cells",
    "clock local trees, leaf buffers",
    "clock local trees, inner buffers",
    "registers",
    "SRAMs",
    "repair, hold and wire buffers",
    "antenna diodes, ties and fill",
    "logic",
]


def unit_of(name):
    head = name.split("/")[0]
    match = re.match(r"gen_channel\[(\d+)\]\.u_harmonic_channel", head)
    if match:
        return f"harmonic_channel {match[1]}"
    if "/" in name and head.startswith("u_"):
        return head[2:]
    return "top level"


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"power_breakdown: FAIL {path} is empty")
    header = [cell.strip().lower() for cell in rows[0]]
    wanted = {}
    for key, names in {"instance": ("instance", "name"), "cell": ("cell", "master", "ref"),
                       "internal": ("internal", "internal_mw", "internal_w"),
                       "switching": ("switching", "switching_mw", "switching_w"),
                       "leakage": ("leakage", "leakage_mw", "leakage_w"),
                       "total": ("total", "total_mw", "total_w", "power", "power_mw")}.items():
        found = [index for index, cell in enumerate(header) if cell in names]
        if not found and key != "cell":
            sys.exit(f"power_breakdown: FAIL no column for {key} in {path}: {rows[0]}")
        wanted[key] = found[0] if found else None
    scale = 1e3 if header[wanted["total"]].endswith("_w") else 1.0
    table = {}
    for line, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            values = {key: float(row[index]) * scale for key, index in wanted.items()
                      if key in ("internal", "switching", "leakage", "total")}
        except (ValueError, IndexError):
            sys.exit(f"power_breakdown: FAIL unreadable line {line} of {path}: {row}")
        table[row[wanted["instance"]]] = values
    return table


def read_activity(path):
    """{pin: toggles a second} from the sign-off's activity script, and the core clock's cycles a second."""
    rates = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if match:
            rates[match[1].replace("\\", "")] = float(match[2])
    if "core_clk" not in rates:
        sys.exit(f"power_breakdown: FAIL no activity of core_clk in {path}")
    return rates, rates["core_clk"] / 2


def clock_nets(block):
    return {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}


def group_of(inst, clocks):
    master = inst.getMaster()
    name = inst.getName().split("/")[-1]
    if master.isBlock():
        return "SRAMs"
    if inst.findITerm("GCLK") is not None:
        return "clock gates"
    if master.isSequential():
        return "registers"
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if any(net.getName() in clocks for net in outputs):
        if name.startswith(TRUNK_PREFIXES):
            return "clock trunk (root, spine, ribs, taps)"
        if name.startswith("clock_balance") or name.startswith("clock_sram_delay"):
            return "clock balance cells"
        for net in outputs:
            for iterm in net.getITerms():
                load = iterm.getInst().getMaster()
                if iterm.isInputSignal() and (load.isBlock() or (load.isSequential() and iterm.getInst().findITerm("GCLK") is None)):
                    return "clock local trees, leaf buffers"
        return "clock local trees, inner buffers"
    if not outputs:
        return "antenna diodes, ties and fill"
    if master.getName().startswith(("sg13g2_tie", "sg13g2_antenna", "sg13g2_fill")):
        return "antenna diodes, ties and fill"
    if master.getName().startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")) and name.startswith(REPAIR_PREFIXES):
        return "repair, hold and wire buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the routed database that the power table was taken from")
    parser.add_argument("instances", help="the sign-off's power/instances.tsv")
    parser.add_argument("--activity", help="the sign-off's activity/activity.tcl, for the registers' toggle rates")
    parser.add_argument("--out", help="write the tables here too")
    args = parser.parse_args()

    table = read_table(args.instances)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    if database.getChip() is None:
        sys.exit(f"power_breakdown: FAIL cannot read {args.database}")
    block = database.getChip().getBlock()
    clocks = clock_nets(block)

    rates, cycles = read_activity(args.activity) if args.activity else ({}, 0)
    toggles = defaultdict(list)
    by_group = defaultdict(lambda: [0.0, 0])
    by_unit = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(int)
    masters = defaultdict(lambda: defaultdict(int))
    missing = 0
    for inst in block.getInsts():
        name = re.sub(r"\\(.)", r"\1", inst.getName())
        if name not in table:
            missing += 1
            continue
        group = group_of(inst, clocks)
        power = table.pop(name)["total"]
        by_group[group][0] += power
        by_group[group][1] += 1
        unit = "clock network" if group.startswith("clock") else unit_of(name)
        by_unit[unit][group] += power
        if group == "registers":
            registers[unit] += 1
            if rates:
                pin = f"{name.replace('/', '.')}.Q"
                if pin not in rates:
                    sys.exit(f"power_breakdown: FAIL no activity for {pin} in {args.activity}")
                toggles[unit].append(rates[pin] / cycles)
        masters[group][inst.getMaster().getName()] += 1
    if missing:
        sys.exit(f"power_breakdown: FAIL {missing} instances of the database are not in {args.instances}")
    if table:
        sys.exit(f"power_breakdown: FAIL {len(table)} instances of {args.instances} are not in the database, "
                 f"such as {next(iter(table))}")

    total = sum(power for power, _ in by_group.values())
    lines = [f"workload power by group, {args.instances} on {args.database}: {total:.2f} mW", "",
             f"{'group':40} {'mW':>8} {'share':>7} {'cells':>7}  largest cells"]
    for group in GROUPS:
        power, count = by_group.get(group, (0.0, 0))
        common = ", ".join(f"{count} {master}" for master, count in
                           sorted(masters[group].items(), key=lambda item: -item[1])[:3])
        lines.append(f"{group:40} {power:8.2f} {100 * power / total:6.1f}% {count:7d}  {common}")
    lines += ["", f"{'unit':24} {'mW':>8} {'registers':>10} {'flip-flops':>11} {'uW a flip-flop':>15} {'SRAMs':>7}"
              f" {'other':>8}" + (f" {'Q toggles a cycle':>18}" if rates else "")]
    for unit, groups in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        power = sum(groups.values())
        flops = registers[unit]
        each = f"{1e3 * groups['registers'] / flops:15.1f}" if flops else f"{'':15}"
        other = power - groups["registers"] - groups["SRAMs"]
        rate = f" {sum(toggles[unit]) / len(toggles[unit]):18.3f}" if toggles[unit] else (f" {'':18}" if rates else "")
        lines.append(f"{unit:24} {power:8.2f} {groups['registers']:10.2f} {flops:11d} {each} {groups['SRAMs']:7.2f}"
                     f" {other:8.2f}" + rate)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
