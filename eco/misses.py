"""Lists the clock trunk misses of a routed database by net, piece, layer and class, as JSON for the ECO and its
record."""
import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="routed database")
    parser.add_argument("--out", required=True, help="misses as JSON")
    parser.add_argument("--routed", help="judge only the routed trunk nets that this database has as trunk nets: for "
                                         "the ECO's scratch database, whose held nets are special wiring")
    args = parser.parse_args()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    if database.getChip() is None:
        sys.exit(f"misses: FAIL cannot read {args.database}")
    block = database.getChip().getBlock()
    trunk_width, gates, ports = trunk_misses.setup()
    if args.routed:
        released = odb.dbDatabase.create()
        odb.read_db(released, args.routed)
        if released.getChip() is None:
            sys.exit(f"misses: FAIL cannot read {args.routed}")
        names = [net.getName() for net in trunk_misses.trunk_nets(released.getChip().getBlock(), ports, gates)]
        trunks = [block.findNet(name) for name in names]
        if None in trunks:
            sys.exit(f"misses: FAIL trunk nets of {args.routed} missing in {args.database}")
        trunks = [net for net in trunks if not net.isSpecial()]
    else:
        trunks = trunk_misses.trunk_nets(block, ports, gates)
    found = trunk_misses.misses(block, trunks, trunk_width)
    record = {"database": args.database, "trunk_nets": len(trunks), "nets": {}}
    classes = Counter()
    for name, pieces in sorted(found.items()):
        net = block.findNet(name)
        items = []
        for layer, kind, width, length, box in pieces:
            kind_class = trunk_misses.classify(block, net, box) if kind == "off layer" else kind
            classes[kind_class] += 1
            items.append({"layer": layer, "kind": kind, "class": kind_class, "width_um": round(width, 3),
                          "length_um": round(length, 3), "box_um": [round(value, 3) for value in box]})
        record["nets"][name] = items
    record["pieces"] = sum(classes.values())
    record["classes"] = dict(sorted(classes.items()))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(record, indent=1) + "\n")
    print(f"misses: {record['pieces']} pieces outside the rule on {len(found)} of {len(trunks)} trunk nets "
          f"({', '.join(f'{count} {name}' for name, count in record['classes'].items()) or 'none'}) in {args.database}")


if __name__ == "__main__":
    main()
