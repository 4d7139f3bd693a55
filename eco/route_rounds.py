"""Rounds of the clock trunk ECO's scratch routing (eco/scratch_route.py), each freeing or keeping out what the last
one ran into, until the changed nets route clean."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def violations(report):
    found = []
    text = Path(report).read_text() if Path(report).exists() else None
    if text is None:
        sys.exit(f"route_rounds: FAIL no violation report {report}")
    for match in re.finditer(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), "
                             r"([-\d.]+)\) on Layer (\S+)", text):
        kind, sources, x0, y0, x1, y1, layer = match.groups()
        found.append({"type": kind.strip(), "sources": sources.split(), "box_um": [float(x0), float(y0), float(x1), float(y1)],
                      "layer": layer})
    if text.count("violation type:") != len(found):
        sys.exit(f"route_rounds: FAIL {report} has {text.count('violation type:')} violations, {len(found)} parsed")
    return found


def special_nets(def_file):
    """Names of the nets in the DEF's SPECIALNETS section (the supplies): a round never frees one."""
    names, inside = set(), False
    with open(def_file) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    sys.exit(f"route_rounds: FAIL no SPECIALNETS section in {def_file}")


def trunk_pieces(database, report, released):
    """The changed trunk nets' pieces outside the clock trunk rule in a round's database (eco/misses.py, judging the
    nets that are trunk nets of the released database and routed in the round's), as (net, piece)."""
    command = ["openroad", "-python", "-no_splash", "-threads", os.environ.get("THREADS", "8"), "-exit",
               str(ROOT / "eco/misses.py"), str(Path(database).resolve()), "--out", str(Path(report).resolve()),
               "--routed", str(Path(released).resolve())]
    with open(Path(report).with_suffix(".log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not Path(report).exists():
        sys.exit(f"route_rounds: FAIL trunk check of {database} stopped (exit {result.returncode}); see {report}")
    found = json.loads(Path(report).read_text())
    pieces = [(net, item) for net, items in found["nets"].items() for item in items]
    if len(pieces) != found["pieces"]:
        sys.exit(f"route_rounds: FAIL {report} lists {found['pieces']} pieces, {len(pieces)} read")
    return pieces


def finish(args, out, record, extra_nets, openings, keepouts):
    """The kept round's database, its changed nets and the record, where the splice reads them."""
    shutil.copyfile(out, args.out)
    Path(args.out).with_suffix(".changed.txt").write_text(Path(out).with_suffix(".changed.txt").read_text())
    record["displaced"] = extra_nets
    record["openings"] = openings
    record["keepouts"] = keepouts
    Path(args.out).with_suffix(".rounds.json").write_text(json.dumps(record, indent=1) + "\n")


def frozen_nets(def_file):
    """Names of the nets whose released wiring reaches TopVia1 or above: the ECO's sign-off holds those layers as
    released, so a round never frees such a net (run 30: a freed signal net lost its TopVia1 and TopMetal1 jumper)."""
    names, inside, current = set(), False, None
    with open(def_file) as text:
        for line in text:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                return names
            elif inside:
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                if current and ("TopMetal" in line or "TopVia" in line):
                    names.add(current)
    sys.exit(f"route_rounds: FAIL no NETS section in {def_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF to start from")
    parser.add_argument("--misses", required=True, help="the nets to route, as eco/misses.py lists them")
    parser.add_argument("--work", required=True, help="folder for each round's database, log and reports")
    parser.add_argument("--out", required=True, help="the kept round's database")
    parser.add_argument("--released", required=True, help="the released routed database, whose trunk nets are judged")
    parser.add_argument("--rounds", type=int, default=4, help="rounds at most")
    parser.add_argument("--end-iteration", type=int, default=20, help="last detailed routing iteration of a round")
    parser.add_argument("--widen-um", type=float, default=1.0,
                        help="an opening around a violation against the blockage reaches this far beyond it")
    parser.add_argument("--keepout-um", type=float, default=0.5,
                        help="a keep-out around a violation against a supply shape reaches this far beyond it")
    parser.add_argument("--hold", default="[]",
                        help="nets that stay as they stand (JSON list): a violation against one is mended by the other "
                             "net, as for a supply net")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    changed = set(json.loads(Path(args.misses).read_text())["nets"])
    special = special_nets(args.def_file)
    if not special:
        sys.exit(f"route_rounds: FAIL no special net in {args.def_file}")
    if changed & special:
        sys.exit(f"route_rounds: FAIL special nets among the changed nets: {sorted(changed & special)}")
    frozen = frozen_nets(args.def_file)
    if changed & frozen:
        sys.exit(f"route_rounds: FAIL changed nets with wiring on TopVia1 or above: {sorted(changed & frozen)}")
    held = set(json.loads(args.hold))
    if changed & held:
        sys.exit(f"route_rounds: FAIL nets both to route and to hold: {sorted(changed & held)}")
    fixed = special | frozen | held
    extra_nets, openings, keepouts, record = {}, [], [], {"rounds": [], "held": sorted(held)}
    best = None
    routed_in = {}
    for number in range(1, args.rounds + 1):
        out = work / f"round{number}.odb"
        command = ["openroad", "-python", "-no_splash", "-threads", os.environ.get("THREADS", "8"), "-exit",
                   str(ROOT / "eco/scratch_route.py"), "--def", args.def_file, "--misses", args.misses, "--out", str(out),
                   "--nets", json.dumps(sorted(extra_nets)), "--openings", json.dumps([item["box_um"] for item in openings]),
                   "--keepouts", json.dumps([[item["layer"], *item["box_um"]] for item in keepouts]),
                   "--end-iteration", str(args.end_iteration)]
        print(f"route_rounds: round {number}: {len(changed) + len(extra_nets)} nets, {len(openings)} further openings, "
              f"{len(keepouts)} keep-outs", flush=True)
        with open(work / f"round{number}.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode:
            sys.exit(f"route_rounds: FAIL round {number} stopped (exit {result.returncode}); see {work}/round{number}.log")
        found = violations(out.with_suffix(".drc.rpt"))
        routed_in[number] = (changed | set(extra_nets), found)
        counted = out.with_suffix(".antenna.txt")
        if not counted.exists():
            sys.exit(f"route_rounds: FAIL no antenna count {counted}")
        report = out.with_suffix(".antenna.rpt")
        antenna_nets = sorted(re.findall(r"^Net: (\S+)", report.read_text(), re.M)) if report.exists() else []
        if len(antenna_nets) != int(counted.read_text()):
            sys.exit(f"route_rounds: FAIL {counted} counts {counted.read_text().strip()} nets, {report} names "
                     f"{len(antenna_nets)}")
        record["rounds"].append({"round": number, "nets": len(changed) + len(extra_nets), "openings": len(openings),
                                 "keepouts": len(keepouts), "violations": found, "antenna_nets": antenna_nets})
        print(f"route_rounds: round {number}: {len(antenna_nets)} nets over the antenna ratio", flush=True)
        print(f"route_rounds: round {number}: {len(found)} violations", flush=True)
        if not found:
            # a clean round still has to keep the changed nets on the trunk rule: a net can run below Metal4 through
            # another changed net's opening at its pins (run 27's rebuild: clock_root_core_out on Metal3 for 6 um)
            pieces = trunk_pieces(out, work / f"round{number}.misses.json", args.released)
            record["rounds"][-1]["trunk_pieces"] = len(pieces)
            print(f"route_rounds: round {number}: {len(pieces)} trunk pieces outside the rule", flush=True)
            added = 0
            for net, item in pieces:
                # grown, so that the net cannot jog round it within the same opening (run 27's rebuild: a keep-out
                # of the piece's own box moved clock_root_core_out 0.4 um aside, twice)
                x0, y0, x1, y1 = item["box_um"]
                grow = args.widen_um
                box = [round(x0 - grow, 3), round(y0 - grow, 3), round(x1 + grow, 3), round(y1 + grow, 3)]
                if not any(entry["layer"] == item["layer"] and entry["box_um"] == box for entry in keepouts):
                    keepouts.append({"layer": item["layer"], "box_um": box,
                                     "reason": f"round {number}: {item['class']} of {net} on {item['layer']}"})
                    added += 1
            if pieces:
                if best is None or len(pieces) <= best[1]:
                    best = (number, len(pieces))
                if not added:
                    break
                continue
            finish(args, out, record, extra_nets, openings, keepouts)
            print(f"route_rounds: clean after {number} rounds; {len(extra_nets)} held nets rerouted, "
                  f"{len(openings)} further openings, {len(keepouts)} keep-outs")
            return
        added = 0
        for item in found:
            nets = [source[4:] for source in item["sources"] if source.startswith("net:")]
            supplies = [net for net in nets if net in fixed]
            if supplies:
                # the supply shape stays; the other net takes another way past it
                x0, y0, x1, y1 = item["box_um"]
                grow = args.keepout_um
                box = [round(x0 - grow, 3), round(y0 - grow, 3), round(x1 + grow, 3), round(y1 + grow, 3)]
                if not any(entry["layer"] == item["layer"] and entry["box_um"] == box for entry in keepouts):
                    keepouts.append({"layer": item["layer"], "box_um": box,
                                     "reason": f"round {number}: {item['type']} on {item['layer']} with "
                                               f"{' '.join(item['sources'])}"})
                    added += 1
            for net in nets:
                if net in fixed:
                    continue
                if net not in changed and net not in extra_nets:
                    extra_nets[net] = f"round {number}: {item['type']} on {item['layer']} at {item['box_um']}"
                    added += 1
            if any(not source.startswith("net:") for source in item["sources"]):
                x0, y0, x1, y1 = item["box_um"]
                grow = args.widen_um
                box = [round(x0 - grow, 3), round(y0 - grow, 3), round(x1 + grow, 3), round(y1 + grow, 3)]
                if not any(entry["box_um"] == box for entry in openings):
                    openings.append({"box_um": box, "reason": f"round {number}: {item['type']} on {item['layer']} "
                                                              f"with {' '.join(item['sources'])}"})
                    added += 1
        if not added:
            break
    if best is not None:
        # no violation, but trunk pieces left: the round with fewest goes to the splice, and the ECO's second pass
        # routes the nets that still have pieces alone, each with the openings at its own pins only
        number, count = best
        record["trunk_pieces_left"] = count
        record["kept_round"] = number
        finish(args, work / f"round{number}.odb", record, extra_nets, openings, keepouts)
        print(f"route_rounds: no violation in round {number}, {count} trunk pieces left for the second pass; "
              f"{len(extra_nets)} held nets rerouted, {len(openings)} further openings, {len(keepouts)} keep-outs")
        return
    # Violations only among the nets that the round routed cannot be mended by freeing more nets (run 31: round 7
    # left one Metal4 spacing between two trunk nets routed together, and nothing new to free). The round with the
    # fewest such violations goes to the splice; the second pass routes one net of each pair with the other held.
    among = [(len(found), -number) for number, (routed, found) in routed_in.items()
             if all(source.startswith("net:") and source[4:] in routed for item in found for source in item["sources"])]
    if among:
        count, number = min(among)
        number = -number
        record["violations_left"] = routed_in[number][1]
        record["kept_round"] = number
        finish(args, work / f"round{number}.odb", record, extra_nets, openings, keepouts)
        print(f"route_rounds: round {number} kept with {count} violations among the nets it routed, for the second "
              f"pass; {len(extra_nets)} held nets rerouted, {len(openings)} further openings, {len(keepouts)} keep-outs")
        return
    Path(args.out).with_suffix(".rounds.json").write_text(json.dumps(record, indent=1) + "\n")
    sys.exit(f"route_rounds: FAIL violations remain after {len(record['rounds'])} rounds; see {work}")


if __name__ == "__main__":
    main()
