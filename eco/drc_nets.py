"""The router's own design-rule check of a routed database, and the nets that its violations name, for the clock
trunk ECO's second pass.

Usage: openroad -python eco/drc_nets.py DATABASE.odb --report OUT.rpt --out OUT.json
Runs the detailed router's check (drt::check_drc) on the whole block and writes each violation with the nets it
names. The ECO's scratch session holds every unchanged net as special wiring, and the router's check in that
session does not see every spacing between a rerouted wire and a held one (run 30: the first pass ended without a
violation, and 6 spacing violations between a rerouted and a held net showed on the spliced database). This check
reads the spliced database, where every net is ordinary wiring. It fails when the report cannot be read.
"""
import argparse
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    sys.exit(f"drc_nets: FAIL cannot read {args.database}")
Path(args.report).unlink(missing_ok=True)
status = design.evalTclString(f"catch {{drt::check_drc -output_file {args.report} -marker_name eco}} ::eco_message")
if str(status).strip() != "0":
    sys.exit(f"drc_nets: FAIL drt::check_drc: {design.evalTclString('set ::eco_message')}")
text = Path(args.report).read_text() if Path(args.report).exists() else ""
found = []
for match in re.finditer(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), "
                         r"([-\d.]+)\) on Layer (\S+)", text):
    kind, sources, x0, y0, x1, y1, layer = match.groups()
    found.append({"type": kind.strip(), "nets": [source[4:] for source in sources.split() if source.startswith("net:")],
                  "sources": sources.split(), "box_um": [float(x0), float(y0), float(x1), float(y1)], "layer": layer})
if text.count("violation type:") != len(found):
    sys.exit(f"drc_nets: FAIL {args.report} has {text.count('violation type:')} violations, {len(found)} parsed")
Path(args.out).write_text(json.dumps({"database": args.database, "violations": found}, indent=1) + "\n")
print(f"drc_nets: {len(found)} violations in {args.database}")
