"""Second pass of the clock trunk ECO: the trunk nets that the first pass left outside the rule, routed alone.

Usage: python3 eco/second_pass.py --spliced 5_spliced.odb --released RELEASED.odb --changed scratch.changed.txt
       --work DIR --out 5_pass2.odb [--rounds N] [--end-iteration N]

In the first pass every changed net has openings in the blocked Metal2 and Metal3 around its pins, and the router
may take one net below Metal4 through another's opening (run 27's rebuild: the clock root's net on Metal3 across a
rib buffer's output pin, in five rounds whatever the keep-outs). The second pass starts from the first pass's
spliced database: the trunk check (eco/misses.py) lists what is left, and the router's own check of the spliced
database (eco/drc_nets.py), where every net is ordinary wiring, names the nets of each violation that touches a net
of the first pass (the scratch session's check missed spacings between rerouted and held wires in run 30). Only
those nets are routed again (eco/route_rounds.py on the spliced database's DEF), less the supply nets and the nets
with wiring on TopVia1 or above, so the only openings are at their own pins, and every other wire is held. Their wiring is spliced into the spliced database (eco/splice.py). With
nothing left, the spliced database is the result unchanged. The pass writes DIR/pass2.json: the pieces it started
from, and whether it routed. A failed second pass stops with its reason.

Environment: as for eco/route_rounds.py (TECH_LEF, SC_LEF, MACRO_LEFS, THREADS, and the trunk check's settings).
"""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spliced", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True, help="the nets that the first pass routed (scratch.changed.txt)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--end-iteration", type=int, default=20)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    openroad = ["openroad", "-python", "-no_splash", "-threads", os.environ.get("THREADS", "8"), "-exit"]
    spliced = str(Path(args.spliced).resolve())
    misses = work / "misses_pass1.json"
    run(openroad + [str(ROOT / "eco/misses.py"), spliced, "--out", str(misses.resolve())], work / "misses_pass1.log")
    found = json.loads(misses.read_text())
    drc = work / "drc_pass1.json"
    run(openroad + [str(ROOT / "eco/drc_nets.py"), spliced, "--report", str((work / "drc_pass1.rpt").resolve()),
                    "--out", str(drc.resolve())], work / "drc_pass1.log")
    violations = json.loads(drc.read_text())["violations"]
    definition = work / "5_spliced.def"
    run(openroad + [str(ROOT / "eco/write_def.py"), spliced, str(definition.resolve())], work / "write_def.log")
    fixed = route_rounds.special_nets(str(definition)) | route_rounds.frozen_nets(str(definition))
    first = set(Path(args.changed).read_text().split())
    # a violation that names a net of the first pass: its nets that the ECO may route go again
    named = {}
    for item in violations:
        if not first & set(item["nets"]):
            continue
        for net in item["nets"]:
            if net not in fixed:
                named.setdefault(net, f"{item['type']} on {item['layer']} at {item['box_um']} with {' '.join(item['sources'])}")
    nets = sorted(set(found["nets"]) | set(named))
    record = {"trunk_pieces": found["pieces"], "trunk_nets": sorted(found["nets"]), "violations": len(violations),
              "violation_nets": named, "nets": nets}
    print(f"eco_pass2: {found['pieces']} trunk pieces left on {len(found['nets'])} nets; {len(violations)} violations "
          f"of the router's check, {len(named)} nets named in those that touch the first pass")
    if not nets:
        shutil.copyfile(args.spliced, args.out)
        record["routed"] = False
        (work / "pass2.json").write_text(json.dumps(record, indent=1) + "\n")
        print("eco_pass2: nothing left to route; no second pass")
        return
    print(f"eco_pass2: routing again {' '.join(nets)}")
    chosen = work / "nets_pass2.json"
    chosen.write_text(json.dumps({"nets": {net: [] for net in nets}}, indent=1) + "\n")
    scratch = work / "scratch2.odb"
    command = [sys.executable, str(ROOT / "eco/route_rounds.py"), "--def", str(definition), "--misses", str(chosen),
               "--released", args.released, "--work", str(work / "rounds"), "--out", str(scratch),
               "--rounds", str(args.rounds), "--end-iteration", str(args.end_iteration)]
    with open(work / "route.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    print((work / "route.log").read_text().strip())
    if result.returncode:
        sys.exit(f"eco_pass2: FAIL the second pass's rounds stopped (exit {result.returncode}); see {work}")
    run(openroad + [str(ROOT / "eco/splice.py"), spliced, str(scratch.resolve()),
                    str(scratch.with_suffix(".changed.txt").resolve()), "--out", str(Path(args.out).resolve())],
        work / "splice.log")
    print((work / "splice.log").read_text().strip().splitlines()[-1])
    record["routed"] = True
    record["rounds"] = json.loads(scratch.with_suffix(".rounds.json").read_text())
    (work / "pass2.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"eco_pass2: {len(scratch.with_suffix('.changed.txt').read_text().split())} nets routed again into {args.out}")


if __name__ == "__main__":
    main()
