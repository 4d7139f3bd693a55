"""Splits the paths of a sign-off timing report into clock arrival, data path and check terms, so that a change of
slack between two runs can be laid to the clock or to the logic."""
import argparse
import re
import sys
from pathlib import Path


def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint:"):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        rows = []
        for line in block.splitlines():
            match = re.match(r"^\s*((?:-?\d+\.?\d*\s+)+)(\D.*)$", line)
            if match:
                numbers = [float(value) for value in match.group(1).split()]
                delay = numbers[-2] if len(numbers) >= 2 else 0.0
                rows.append((delay, numbers[-1], match.group(2).strip()))
        edges = [index for index, row in enumerate(rows) if re.match(r"clock \S+ \((rise|fall) edge\)", row[2])]
        if len(edges) < 2:
            continue
        launch_edge = rows[edges[0]][1]
        capture_edge = rows[edges[1]][1]
        arrival = next(row[1] for row in rows if row[2] == "data arrival time")
        required = next(row[1] for row in rows[edges[1]:] if row[2] == "data required time")
        # the launching register's clock pin is the first row that names the startpoint; the capturing register's,
        # the first row after the capture edge that names the endpoint (a clock gate's pins on the way are not)
        launch_pin = next((index for index, row in enumerate(rows[:edges[1]]) if row[2].split(" ")[-2].startswith(start + "/")
                           or row[2].split(" ")[1].startswith(start + "/")), None)
        capture_pin = next((index for index in range(edges[1], len(rows))
                            if len(rows[index][2].split(" ")) > 1 and rows[index][2].split(" ")[1].startswith(end + "/")), None)
        launch = rows[launch_pin][1] - launch_edge if launch_pin is not None else 0.0
        capture = rows[capture_pin][1] - capture_edge if capture_pin is not None else 0.0
        terms = {}
        for value, _, label in rows[edges[1]:]:
            for key in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
                        "library recovery time", "library removal time", "output external delay"):
                if label == key:
                    terms[key] = value
        slack_match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        slack = float(slack_match.group(1))
        paths.append({"group": group, "start": start, "end": end, "launch": launch,
                      "data": arrival - (rows[launch_pin][1] if launch_pin is not None else launch_edge),
                      "capture": capture, "terms": terms, "slack": slack, "arrival": arrival, "required": required,
                      "max": "max" in re.search(r"Path Type: (\S+)", block).group(1)})
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="timing report with full_clock_expanded paths")
    parser.add_argument("--group", help="only paths of this path group")
    parser.add_argument("--paths", type=int, default=5, help="number of paths to print")
    parser.add_argument("--tolerance", type=float, default=0.002,
                        help="largest difference in ns between the sum of a path's terms and its printed slack")
    args = parser.parse_args()
    paths = parse(Path(args.report).read_text())
    if args.group:
        paths = [path for path in paths if path["group"] == args.group]
    if not paths:
        sys.exit(f"path_clock_split: FAIL no path in {args.report}")
    print(f"{'group':14s} {'launch':>7s} {'data':>7s} {'capture':>7s} {'uncert':>7s} {'crpr':>7s} {'lib':>7s} {'slack':>7s}  start -> end")
    for path in paths[:args.paths]:
        terms = path["terms"]
        library = sum(value for key, value in terms.items() if key.startswith("library") or key == "output external delay")
        check = (path["required"] - path["arrival"]) if path["max"] else (path["arrival"] - path["required"])
        if abs(check - path["slack"]) > args.tolerance:
            sys.exit(f"path_clock_split: FAIL {path['start']} -> {path['end']}: required less arrival {check:.4f}, "
                     f"slack {path['slack']:.4f}")
        print(f"{path['group']:14s} {path['launch']:7.3f} {path['data']:7.3f} {path['capture']:7.3f} "
              f"{terms.get('clock uncertainty', 0.0):7.3f} {terms.get('clock reconvergence pessimism', 0.0):7.3f} "
              f"{library:7.3f} {path['slack']:7.3f}  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
