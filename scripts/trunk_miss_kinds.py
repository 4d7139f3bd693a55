"""Counts the clock trunk ECO's misses by the kind of cell that drives each trunk net."""
import json
import os
import sys
from collections import Counter
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
os.chdir(ROOT)
sys.path.insert(0, str(ROOT / "eco"))
import trunk_misses  # noqa: E402


def kind(block, net):
    name = net.getName()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        return "port" if net.getBTerms() else None
    master = drivers[0].getInst().getMaster().getName()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if "lgcp" in master or "slgcp" in master:
        return "clock gate output"
    if master.startswith("sg13g2_dlygate"):
        if any(load.getInst().getMaster().isBlock() for load in loads):
            return "SRAM clock delay cell"
        return "balance delay cell"
    if "clock_balance_" in name:
        return f"balance buffer ({master})"
    if name.startswith(("clock_root", "clock_spine", "clock_rib", "clock_tap")):
        return f"trunk, spine, rib or tap ({master})"
    if name.startswith("clknet_"):
        return f"local tree ({master})"
    print(f"  other: {name} ({master})", file=sys.stderr) if os.environ.get("KINDS_VERBOSE") else None
    return f"other ({master})"


def main():
    args = sys.argv[1:]
    if not args or len(args) % 2:
        sys.exit("usage: trunk_miss_kinds.py DATABASE MISSES.json [DATABASE MISSES.json ...]")
    for path, misses_path in zip(args[0::2], args[1::2]):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        if database.getChip() is None:
            sys.exit(f"trunk_miss_kinds: FAIL cannot read {path}")
        block = database.getChip().getBlock()
        misses = json.loads(Path(misses_path).read_text())
        _, gates, ports = trunk_misses.setup()
        trunks = trunk_misses.trunk_nets(block, ports, gates)
        if len(trunks) != misses["trunk_nets"]:
            sys.exit(f"trunk_miss_kinds: FAIL {len(trunks)} trunk nets in {path}, {misses['trunk_nets']} in {misses_path}")
        nets, with_miss, pieces = Counter(), Counter(), Counter()
        names = {}
        for net in trunks:
            net = block.findNet(net) if isinstance(net, str) else net
            label = kind(block, net)
            if label is None:
                sys.exit(f"trunk_miss_kinds: FAIL trunk net {net.getName()} has no driver")
            nets[label] += 1
            names[net.getName()] = label
        for name, items in misses["nets"].items():
            if name not in names:
                sys.exit(f"trunk_miss_kinds: FAIL net {name} of {misses_path} is no trunk net of {path}")
            with_miss[names[name]] += 1
            pieces[names[name]] += len(items)
        print(f"{path}: {len(trunks)} trunk nets, {sum(with_miss.values())} with misses, {sum(pieces.values())} pieces")
        print(f"  {'kind':52s} {'nets':>6s} {'missed':>6s} {'pieces':>6s}")
        for label in sorted(nets, key=lambda item: -nets[item]):
            print(f"  {label:52s} {nets[label]:6d} {with_miss[label]:6d} {pieces[label]:6d}")


if __name__ == "__main__":
    main()
