#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs of the same design, for a change that must not lose margin."""
import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = ["slack", "clocks", "electrical", "antenna", "routing", "drc", "lvs", "parasitics", "ir", "frozen", "goals"]
ITEM_VALUE = re.compile(r"^([-\d.e+]+) (ns|ps|fF|%)")


def transitions(path):
    """{corner: {"data": (worst ns, pin), "clock": (worst ns, pin)}} from a transition report."""
    found, corner = {}, None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^corner (\S+),", line)
        if match:
            corner = match[1]
            found[corner] = {}
            continue
        match = re.match(r"^(data|clock) pins: \d+, worst ([\d.]+) ns at (\S+),", line)
        if match and corner:
            found[corner][match[1]] = (float(match[2]), match[3])
    if not found or any(len(kinds) != 2 for kinds in found.values()):
        sys.exit(f"compare_signoff: FAIL cannot read the corners of {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="report.json of the earlier sign-off run")
    parser.add_argument("after", help="report.json of the later sign-off run")
    parser.add_argument("--transitions", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="the transition check's reports of both runs (scripts/check_transitions.tcl)")
    parser.add_argument("--margin-ps", type=float, default=10.0,
                        help="a slack lost, or a latency, skew or slew changed, by more than this is marked EXPLAIN")
    parser.add_argument("--out", help="write the table here too")
    args = parser.parse_args()
    before, after = (json.loads(Path(path).read_text()) for path in (args.before, args.after))
    margin = args.margin_ps / 1000.0
    lines, failures, explain = [], 0, 0

    def row(name, old, new, unit, flag=""):
        change = new - old
        scale = 1000.0 if unit == "ns" else 1.0
        lines.append(f"{name:58} {old:10.4f} {new:10.4f} {change * scale:+9.1f} {'ps' if unit == 'ns' else unit:3} {flag}")

    lines.append(f"before: {args.before} ({before.get('verdict')}), after: {args.after} ({after.get('verdict')})")
    lines.append(f"margin: {args.margin_ps:g} ps; EXPLAIN marks a slack that falls, or a clock figure that moves, by more")
    lines.append("")
    lines.append(f"{'figure':58} {'before':>10} {'after':>10} {'change':>9}")
    names = sorted(name for name in before["figures"]
                   if re.match(r"^(setup_slack|hold_slack|clock_arrival|clock_latency|clock_skew|port_skew|clock_slew)", name))
    if not names:
        sys.exit("compare_signoff: FAIL no timing figures in the first report")
    for name in names:
        if name not in after["figures"]:
            lines.append(f"{name:58} missing after  FAIL")
            failures += 1
            continue
        old, new = before["figures"][name], after["figures"][name]
        unit = "ps" if name.endswith("_ps") else "ns"
        limit = margin * (1000.0 if unit == "ps" else 1.0)
        if "slack" in name:
            flag = "EXPLAIN" if new < old - limit else ""
            if new < 0 <= old:
                flag = "FAIL"
        else:
            flag = "EXPLAIN" if abs(new - old) > limit else ""
        failures += flag == "FAIL"
        explain += flag == "EXPLAIN"
        row(name, old, new, unit, flag)

    lines.append("")
    lines.append(f"{'figure, for information':58} {'before':>10} {'after':>10} {'change':>9}")
    for name in sorted(name for name in before["figures"]
                       if re.match(r"^(wire_length|vias$|power_mw|clock_power_mw|ir_drop|drc_violations|router_violations|wire_capacitance)", name)):
        if name in after["figures"]:
            old, new = before["figures"][name], after["figures"][name]
            lines.append(f"{name:58} {old:10.4f} {new:10.4f} {new - old:+9.4f}")
        else:
            lines.append(f"{name:58} missing after")

    lines.append("")
    lines.append(f"{'check item':58} {'before':>10} {'after':>10}")
    for check in CHECKS:
        old, new = before["checks"].get(check), after["checks"].get(check)
        if old is None or new is None:
            lines.append(f"{check:58} {'missing' if old is None else old['status']:>10} "
                         f"{'missing' if new is None else new['status']:>10}" + ("  FAIL" if new is None else ""))
            failures += new is None
            continue
        flag = "FAIL" if old["status"] == "pass" and new["status"] != "pass" else ""
        failures += flag == "FAIL"
        lines.append(f"{check:58} {old['status']:>10} {new['status']:>10}  {flag}")
        new_items = {item["name"]: item for item in new.get("items", [])}
        for item in old.get("items", []):
            other = new_items.get(item["name"])
            status = other["status"] if other else "missing"
            flag = "FAIL" if item["status"] == "pass" and status != "pass" else ""
            failures += flag == "FAIL"
            values = ""
            if other:
                first, second = ITEM_VALUE.match(item["text"]), ITEM_VALUE.match(other["text"])
                if first and second and first[2] == second[2]:
                    values = f"  {first[1]} -> {second[1]} {first[2]}"
            lines.append(f"  {item['name']:56} {item['status']:>10} {status:>10}{values}  {flag}")
        for name in sorted(set(new_items) - {item["name"] for item in old.get("items", [])}):
            lines.append(f"  {name:56} {'-':>10} {new_items[name]['status']:>10}  (new)")

    if args.transitions:
        old, new = (transitions(path) for path in args.transitions)
        lines.append("")
        lines.append(f"{'worst transition':58} {'before':>10} {'after':>10} {'change':>9}")
        for corner in old:
            for kind in ("data", "clock"):
                if corner not in new:
                    lines.append(f"{corner} missing after  FAIL")
                    failures += 1
                    continue
                first, second = old[corner][kind], new[corner][kind]
                flag = "EXPLAIN" if abs(second[0] - first[0]) > margin else ""
                explain += flag == "EXPLAIN"
                row(f"{kind} pins, {corner} ({second[1]})", first[0], second[0], "ns", flag)

    lines.append("")
    lines.append(f"compare_signoff: {'FAIL' if failures else 'PASS'} {failures} passed before and not after; "
                 f"{explain} figures moved by more than {args.margin_ps:g} ps (EXPLAIN)")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
