"""Reports the spread of a clock's arrival at its register clock pins from a sign-off timing table."""
import argparse
import statistics
import sys
from pathlib import Path


def sinks(path, clock):
    found = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and fields[1] == clock:
            found.append((float(fields[3]), fields[2]))
    if not found:
        sys.exit(f"clock_sink_spread: FAIL no sink of {clock} in {path}")
    return sorted(found)


def unit(pin):
    instance = pin.rsplit("/", 1)[0]
    return instance.split("/")[0] if "/" in instance else "(top)"


def summary(path, clock):
    found = sinks(path, clock)
    values = [value for value, _ in found]
    cuts = statistics.quantiles(values, n=100)
    print(f"{path}: {clock}, {len(found)} sinks, spread {values[-1] - values[0]:.3f} ns "
          f"({found[0][1]} {found[0][0]:.3f} to {found[-1][1]} {found[-1][0]:.3f}); "
          f"p1 {cuts[0]:.3f} p50 {cuts[49]:.3f} p99 {cuts[98]:.3f}")
    units = {}
    for value, pin in found:
        units.setdefault(unit(pin), []).append(value)
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sign-off timing table (timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--clock", default="core_clk", help="clock name")
    parser.add_argument("--other", help="second table to compare, unit by unit")
    args = parser.parse_args()
    units = summary(args.table, args.clock)
    other = summary(args.other, args.clock) if args.other else {}
    print(f"  {'unit':44s} {'sinks':>6s} {'min':>6s} {'median':>6s} {'max':>6s}" + ("   other: median  change" if other else ""))
    for name in sorted(units, key=lambda item: -max(units[item])):
        values = units[name]
        line = f"  {name:44s} {len(values):6d} {min(values):6.3f} {statistics.median(values):6.3f} {max(values):6.3f}"
        if name in other:
            line += f"   {statistics.median(other[name]):13.3f} {statistics.median(values) - statistics.median(other[name]):+7.3f}"
        print(line)


if __name__ == "__main__":
    main()
