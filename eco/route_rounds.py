"""Rounds of the scratch routing (eco/scratch_route.py) until the changed nets route without a violation.

Usage: python3 eco/route_rounds.py --def RELEASED.def --misses MISSES.json --work DIR --out SCRATCH.odb

A round's detailed routing can end with violations where a held wire stands in the way of a via stack or trunk
segment, or where a pin's opening in the blocked layers is short of room. The next round then also frees the held
nets named in those violations (they are rerouted, under the same blocked layers, with openings at their pins), and
opens the blocked layers a little around a violation against the blockage. Each such net and opening is recorded
with the violation that called for it. The rounds stop when one ends without a violation, and fail when a round adds
nothing new or the last round still has violations.
"""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--misses", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--end-iteration", type=int, default=20)
    parser.add_argument("--widen-um", type=float, default=1.0,
                        help="an opening around a violation against the blockage reaches this far beyond it")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    changed = set(json.loads(Path(args.misses).read_text())["nets"])
    extra_nets, openings, record = {}, [], {"rounds": []}
    for number in range(1, args.rounds + 1):
        out = work / f"round{number}.odb"
        command = ["openroad", "-python", "-no_splash", "-threads", os.environ.get("THREADS", "8"), "-exit",
                   str(ROOT / "eco/scratch_route.py"), "--def", args.def_file, "--misses", args.misses, "--out", str(out),
                   "--nets", json.dumps(sorted(extra_nets)), "--openings", json.dumps([item["box_um"] for item in openings]),
                   "--end-iteration", str(args.end_iteration)]
        print(f"route_rounds: round {number}: {len(changed) + len(extra_nets)} nets, {len(openings)} further openings",
              flush=True)
        with open(work / f"round{number}.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode:
            sys.exit(f"route_rounds: FAIL round {number} stopped (exit {result.returncode}); see {work}/round{number}.log")
        found = violations(out.with_suffix(".drc.rpt"))
        record["rounds"].append({"round": number, "nets": len(changed) + len(extra_nets), "openings": len(openings),
                                 "violations": found})
        print(f"route_rounds: round {number}: {len(found)} violations", flush=True)
        if not found:
            shutil.copyfile(out, args.out)
            Path(args.out).with_suffix(".changed.txt").write_text(out.with_suffix(".changed.txt").read_text())
            record["displaced"] = extra_nets
            record["openings"] = openings
            Path(args.out).with_suffix(".rounds.json").write_text(json.dumps(record, indent=1) + "\n")
            print(f"route_rounds: clean after {number} rounds; {len(extra_nets)} held nets rerouted, "
                  f"{len(openings)} further openings")
            return
        added = 0
        for item in found:
            nets = [source[4:] for source in item["sources"] if source.startswith("net:")]
            for net in nets:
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
    Path(args.out).with_suffix(".rounds.json").write_text(json.dumps(record, indent=1) + "\n")
    sys.exit(f"route_rounds: FAIL violations remain after {len(record['rounds'])} rounds; see {work}")


if __name__ == "__main__":
    main()
