import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("files", nargs="+")
parser.add_argument("--records", nargs="+", default=[])
args = parser.parse_args()


def size(path):
    count = os.path.getsize(path)
    return f"{count / 1e6:.1f} MB" if count >= 1e6 else f"{count / 1e3:.1f} kB"


lines = [f"views in {args.views}"]
for path in args.files:
    text = ""
    if path.endswith(".lef"):
        body = open(path).read()
        signals = len(re.findall(r"USE SIGNAL ;", body))
        supplies = len(re.findall(r"USE (POWER|GROUND) ;", body))
        lines.append(f"  {os.path.relpath(path, args.views):52} {size(path):>9}  {signals} signal and {supplies} supply pins")
        continue
    if path.endswith(".lib"):
        body = open(path).read()
        checks = len(re.findall(r"timing_type : (setup|hold)_", body))
        lines.append(f"  {os.path.relpath(path, args.views):52} {size(path):>9}  {checks} setup and hold arcs")
        continue
    lines.append(f"  {os.path.relpath(path, args.views):52} {size(path):>9}")

failed = []
for path in args.records:
    record = open(path).read().splitlines()
    status = re.fullmatch(r"exit status (\d+)", record[-1] if record else "")
    if status is None:
        failed.append(path)
        lines.append(f"  {os.path.relpath(path, args.views):52} no exit status")
        continue
    verdict = "passed" if status[1] == "0" else f"FAILED (exit {status[1]})"
    last = next((line for line in reversed(record[:-1]) if line.strip()), "")
    lines.append(f"  {os.path.relpath(path, args.views):52} {verdict}: {last}")
    if status[1] != "0":
        failed.append(path)

if failed:
    lines.append(f"views: written, but {len(failed)} recorded checks failed: "
                 + ", ".join(os.path.relpath(path, args.views) for path in failed))
print("\n".join(lines))
sys.exit(1 if failed else 0)
