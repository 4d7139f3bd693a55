"""Summary of a clock trunk ECO run for its record: rounds, nets rerouted with what freed each, pairs routed apart."""
import argparse
import json
import sys
from pathlib import Path


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"eco_record: FAIL cannot read {path}: {error}")


def rounds_table(record, label):
    lines = []
    for item in record["rounds"]:
        pieces = item.get("trunk_pieces")
        lines.append(f"{label} round {item['round']}: {item['nets']} nets, {item['openings']} openings, "
                     f"{item['keepouts']} keep-outs, {len(item['violations'])} violations, "
                     f"{len(item['antenna_nets'])} nets over the antenna ratio"
                     + (f", {pieces} trunk pieces" if pieces is not None else ""))
    if "kept_round" in record:
        left = record.get("violations_left")
        lines.append(f"{label} kept round {record['kept_round']}"
                     + (f" with {len(left)} violations among its own nets" if left else "")
                     + (f", {record['trunk_pieces_left']} trunk pieces left" if "trunk_pieces_left" in record else ""))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--misses", default="build/eco/misses_before.json", help="trunk misses before the ECO")
    parser.add_argument("--first", default="build/eco/scratch.rounds.json", help="the first pass's rounds")
    parser.add_argument("--second", default="build/eco/pass2/pass2.json", help="the second pass's record")
    args = parser.parse_args()
    misses = load(args.misses)
    first = load(args.first)
    second = load(args.second)
    for key in ("rounds", "displaced"):
        if key not in first:
            sys.exit(f"eco_record: FAIL {args.first} has no {key!r}: the first pass did not end")
    if "passes" not in second or "nets_routed" not in second:
        sys.exit(f"eco_record: FAIL {args.second} has no passes or nets_routed: the second pass did not end")

    trunk = sorted(misses["nets"])
    lines = [f"before: {misses['pieces']} trunk pieces on {len(trunk)} nets "
             f"({', '.join(f'{count} {name}' for name, count in misses['classes'].items())})"]
    lines += rounds_table(first, "first pass")
    for net, reason in sorted(first["displaced"].items()):
        lines.append(f"held net rerouted: {net}: {reason}")
    why = {net: "trunk pieces before the ECO" for net in trunk}
    why.update({net: f"first pass, {reason}" for net, reason in first["displaced"].items()})
    for number, step in enumerate(second["passes"], 1):
        lines.append(f"second pass check {number}: {step['trunk_pieces']} trunk pieces, {step['violations']} violations "
                     f"of the router's check")
        for item in step.get("routed_apart", []):
            lines.append(f"routed apart: {item['routed']} again, {' '.join(item['held'])} held ({item['why']}) for "
                         f"{item['violation']}")
        for net, reason in sorted(step.get("violation_nets", {}).items()):
            lines.append(f"second pass {number} net: {net}: {reason}")
            why.setdefault(net, f"second pass {number}, {reason}")
        if "rounds" in step:
            lines += rounds_table(step["rounds"], f"second pass {number}")
            for net, reason in sorted(step["rounds"].get("displaced", {}).items()):
                lines.append(f"second pass {number} held net rerouted: {net}: {reason}")
                why.setdefault(net, f"second pass {number}, {reason}")
        for net in step.get("nets", []):
            why.setdefault(net, f"second pass {number}, trunk pieces after the first pass")
    routed = set(second["nets_routed"]) | set(trunk) | set(first["displaced"])
    unexplained = sorted(routed - set(why))
    if unexplained:
        sys.exit(f"eco_record: FAIL nets routed with no recorded reason: {unexplained}")
    last = second["passes"][-1]
    lines.append(f"after: {last['trunk_pieces']} trunk pieces, {last['violations']} violations of the router's check")
    lines.append(f"nets routed by the ECO: {len(routed)} ({len(trunk)} with trunk pieces before, "
                 f"{len(routed) - len(trunk)} freed by a violation or named by the second pass's check)")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
