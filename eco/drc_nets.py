"""Runs the router's own design-rule check on a routed database and lists the nets that its violations name, for the
second pass of the clock trunk ECO."""
import argparse
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database", help="spliced database")
parser.add_argument("--report", required=True, help="the router's violation report")
parser.add_argument("--out", required=True, help="violations and their nets as JSON")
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
