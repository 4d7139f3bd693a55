"""Second pass of the clock trunk ECO: routes again, on the spliced database, what the first pass left outside the
trunk rule or in the router's check, with every other wire held."""
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "eco"))
import route_rounds  # noqa: E402


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"eco_pass2: FAIL {' '.join(str(part) for part in command[:8])} ... (exit {result.returncode}); see {log}")


def def_wire_lengths(def_file, names):
    """Routed length in um of each named net in a DEF's NETS section (wire segments only, vias and patches left out)."""
    lengths, units, inside, current, text = {}, None, False, None, []
    wanted = set(names)

    def add(net, statement):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        points, index = [], 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                index += 6
                continue
            if tokens[index] == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1:index + 3]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = close + 1
                continue
            index += 1
        total = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        lengths[net] = lengths.get(net, 0.0) + total / units

    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = []
                    continue
                if current not in wanted:
                    continue
                for part in stripped.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").split("NEW")[1:] \
                        if ("NEW" in stripped or "+ ROUTED" in stripped or "+ FIXED" in stripped) else []:
                    text.append(part)
                if stripped.endswith(";"):
                    for statement in text:
                        add(current, statement)
                    text = []
    if units is None:
        sys.exit(f"eco_pass2: FAIL no UNITS in {def_file}")
    missing = wanted - set(lengths)
    if missing:
        sys.exit(f"eco_pass2: FAIL no routing in {def_file} for {sorted(missing)}")
    return lengths


def check(openroad, database, work, tag):
    """Trunk pieces outside the rule and the router's check of a spliced database."""
    misses = work / f"misses_{tag}.json"
    run(openroad + [str(ROOT / "eco/misses.py"), database, "--out", str(misses.resolve())], work / f"misses_{tag}.log")
    drc = work / f"drc_{tag}.json"
    run(openroad + [str(ROOT / "eco/drc_nets.py"), database, "--report", str((work / f"drc_{tag}.rpt").resolve()),
                    "--out", str(drc.resolve())], work / f"drc_{tag}.log")
    return json.loads(misses.read_text()), json.loads(drc.read_text())["violations"]


def marker(item):
    return item["type"], item["layer"], tuple(item["box_um"]), tuple(sorted(item["sources"]))


def choose(violations, routed, fixed, lengths_of):
    """The nets to route again for the violations that touch the ECO's nets, and the nets held for them.

    A violation between nets that the ECO has routed is mended by routing one of them with the others held as they
    stand: routing them together again can meet the same spacing (run 31). The one routed again is the net with the
    shorter routed length, which has the fewest wires to redraw near the others."""
    named, pairs = {}, []
    touching = [item for item in violations if routed & set(item["nets"])]
    for item in touching:
        nets = sorted({net for net in item["nets"] if net not in fixed})
        text = f"{item['type']} on {item['layer']} at {item['box_um']} with {' '.join(item['sources'])}"
        if len(nets) >= 2 and set(nets) <= routed:
            pairs.append((nets, text))
            continue
        for net in nets:
            named.setdefault(net, text)
    held, apart = {}, []
    lengths = lengths_of(sorted({net for nets, _ in pairs for net in nets})) if pairs else {}
    for nets, text in pairs:
        already = [net for net in nets if net in named]
        if already:
            chosen, why = already[0], "named by another violation"
        else:
            chosen = min(nets, key=lambda net: (lengths[net], net))
            why = "shorter routed length (" + ", ".join(f"{net} {lengths[net]:.1f} um" for net in nets) + ")"
        named.setdefault(chosen, text)
        others = [net for net in nets if net != chosen and net not in named]
        for net in others:
            held.setdefault(net, text)
        apart.append({"violation": text, "routed": chosen, "held": others, "why": why})
    # a net that one violation routes again and another holds is routed again
    held = {net: text for net, text in held.items() if net not in named}
    return named, held, apart


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spliced", required=True, help="the first pass spliced into the released database")
    parser.add_argument("--released", required=True, help="the released routed database, whose trunk nets are judged")
    parser.add_argument("--changed", required=True, help="the nets that the first pass routed (scratch.changed.txt)")
    parser.add_argument("--work", required=True, help="folder for the checks, rounds and splices of the pass")
    parser.add_argument("--out", required=True, help="the database after the second pass")
    parser.add_argument("--rounds", type=int, default=6, help="routing rounds of each pass at most")
    parser.add_argument("--end-iteration", type=int, default=20, help="last detailed routing iteration of a round")
    parser.add_argument("--passes", type=int, default=3, help="second-pass routings at most, each on the last splice")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    openroad = ["openroad", "-python", "-no_splash", "-threads", os.environ.get("THREADS", "8"), "-exit"]
    current = str(Path(args.spliced).resolve())
    routed = set(Path(args.changed).read_text().split())
    # markers that the router's check finds on the released database stand apart from the ECO and are listed, not
    # routed; so are spacing markers that lie inside their own net's metal (eco/drc_nets.py)
    _, released = check(openroad, str(Path(args.released).resolve()), work, "released")
    baseline = {marker(item) for item in released}
    record = {"passes": [], "released_violations": released}
    print(f"eco_pass2: {len(released)} violations of the router's check on the released database")
    for number in range(1, args.passes + 2):
        found, violations = check(openroad, current, work, f"pass{number}")
        inside = [item for item in violations if item["inside_own_metal"]]
        violations = [item for item in violations if not item["inside_own_metal"] and marker(item) not in baseline]
        step = {"database": current, "trunk_pieces": found["pieces"], "trunk_nets": sorted(found["nets"]),
                "violations": len(violations), "violation_list": violations, "inside_own_metal": inside}
        record["passes"].append(step)
        definition = work / f"pass{number}.def"
        run(openroad + [str(ROOT / "eco/write_def.py"), current, str(definition.resolve())], work / f"write_def{number}.log")
        fixed = route_rounds.special_nets(str(definition)) | route_rounds.frozen_nets(str(definition))
        named, held, apart = choose(violations, routed, fixed, lambda names: def_wire_lengths(str(definition), names))
        nets = sorted(set(found["nets"]) | set(named))
        held = {net: text for net, text in held.items() if net not in nets}
        step.update({"violation_nets": named, "held_nets": held, "routed_apart": apart, "nets": nets})
        print(f"eco_pass2: check {number}: {found['pieces']} trunk pieces left on {len(found['nets'])} nets; "
              f"{len(violations)} violations of the router's check beyond the released database's and {len(inside)} "
              f"spacing markers inside their own net's metal, {len(named)} nets named in those that touch the ECO's "
              f"nets, {len(apart)} violations between two of its nets")
        for item in apart:
            print(f"eco_pass2: check {number}: routed apart: {item['routed']} again, {' '.join(item['held'])} held "
                  f"({item['why']}) for {item['violation']}")
        if not nets:
            if violations:
                (work / "pass2.json").write_text(json.dumps(record, indent=1) + "\n")
                sys.exit(f"eco_pass2: FAIL {len(violations)} violations of the router's check touch no net of the ECO; "
                         f"see {work}/drc_pass{number}.rpt")
            break
        if number > args.passes:
            (work / "pass2.json").write_text(json.dumps(record, indent=1) + "\n")
            sys.exit(f"eco_pass2: FAIL {found['pieces']} trunk pieces and {len(violations)} violations left after "
                     f"{args.passes} passes; see {work}")
        print(f"eco_pass2: pass {number}: routing again {' '.join(nets)}; holding {' '.join(sorted(held)) or 'no ECO net'}")
        chosen = work / f"nets_pass{number}.json"
        chosen.write_text(json.dumps({"nets": {net: [] for net in nets}}, indent=1) + "\n")
        scratch = work / f"scratch{number}.odb"
        command = [sys.executable, str(ROOT / "eco/route_rounds.py"), "--def", str(definition), "--misses", str(chosen),
                   "--released", args.released, "--work", str(work / f"rounds{number}"), "--out", str(scratch),
                   "--rounds", str(args.rounds), "--end-iteration", str(args.end_iteration),
                   "--hold", json.dumps(sorted(held))]
        with open(work / f"route{number}.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        print((work / f"route{number}.log").read_text().strip())
        if result.returncode:
            (work / "pass2.json").write_text(json.dumps(record, indent=1) + "\n")
            sys.exit(f"eco_pass2: FAIL pass {number}'s rounds stopped (exit {result.returncode}); see {work}")
        spliced = work / f"5_pass2_{number}.odb"
        run(openroad + [str(ROOT / "eco/splice.py"), current, str(scratch.resolve()),
                        str(scratch.with_suffix(".changed.txt").resolve()), "--out", str(spliced.resolve())],
            work / f"splice{number}.log")
        print((work / f"splice{number}.log").read_text().strip().splitlines()[-1])
        step["rounds"] = json.loads(scratch.with_suffix(".rounds.json").read_text())
        routed |= set(scratch.with_suffix(".changed.txt").read_text().split())
        current = str(spliced.resolve())
    shutil.copyfile(current, args.out)
    record["routed"] = len(record["passes"]) > 1
    record["nets_routed"] = sorted(routed)
    (work / "pass2.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"eco_pass2: clean after {len(record['passes']) - 1} passes: 0 trunk pieces, 0 violations of the router's "
          f"check beyond the {len(released)} of the released database; {len(routed)} nets routed by the ECO into {args.out}")


if __name__ == "__main__":
    main()
