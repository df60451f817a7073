"""Hold paths through hold buffers, from the reports of hold_paths.tcl, by group of scripts/top_buffers.py."""

import argparse
import collections
import csv
import re

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^]\s+)?(.*)$")


def parse(path):
    """One record a path: ends, slack, clock arrivals at launch and capture, and hold buffer delays."""
    paths = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1))
        launch_half, capture_half = block.split("data arrival time", 1)
        launch = None
        data_start = None
        buffers = []
        for line in launch_half.splitlines():
            match = LINE.match(line)
            if not match:
                continue
            delay, time, _, what = match.groups()
            if ("/CLK " in what or "/clk (" in what) and launch is None:
                launch = float(time)
            if "input external delay" in what:
                launch = float(time)
            if re.match(r"hold\d+/", what):
                buffers.append((what.split("/")[0], float(delay)))
        capture = None
        crpr = 0.0
        hold = 0.0
        for line in capture_half.splitlines():
            match = LINE.match(line)
            if not match:
                continue
            delay, time, _, what = match.groups()
            if ("/CLK " in what or "/clk (" in what) and capture is None:
                capture = float(time)
            if "reconvergence" in what:
                crpr = float(delay)
            if "library hold" in what:
                hold = float(delay)
            if "output external delay" in what and capture is None:
                capture = float(time) - float(delay)
        paths.append({
            "start": start, "end": end, "slack": slack, "launch": launch, "capture": capture,
            "crpr": crpr, "hold": hold, "buffers": buffers,
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--buffers", required=True, help="buffers.tsv of top_buffers.py")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    group_of = {}
    with open(args.buffers) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            group_of[row["buffer"]] = row["group"]

    paths = [path for path in parse(args.report) if path["buffers"]]
    by_group = collections.defaultdict(list)
    for path in paths:
        path["without"] = path["slack"] - sum(delay for _, delay in path["buffers"])
        # capture clocked like the launch, with the whole common path credited
        path["offset"] = path["capture"] - path["launch"] if path["capture"] is not None else 0.0
        path["at_launch"] = path["without"] + path["offset"] + path["crpr"]
        # a partition's own latency lies inside its hold arc
        if re.match(r"u_(slice\d|route_map)\b", path["end"]):
            path["offset"] = path["at_launch"] = float("nan")
        by_group[group_of.get(path["buffers"][0][0], "others")].append(path)

    with open(args.output, "w") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["group", "paths", "hold buffers on them", "buffer delay (mean ps)", "slack (mean ps)",
                         "slack without buffers (mean ps)", "needed (without < 0)", "capture - launch clock (mean ps)",
                         "CRPR (mean ps)", "needed with capture at launch clock"])
        for group, members in sorted(by_group.items(), key=lambda item: -len(item[1])):
            count = len(members)
            writer.writerow([
                group, count, sum(len(path["buffers"]) for path in members),
                f"{sum(sum(d for _, d in path['buffers']) for path in members) / count:.1f}",
                f"{sum(path['slack'] for path in members) / count:.1f}",
                f"{sum(path['without'] for path in members) / count:.1f}",
                sum(1 for path in members if path["without"] < 0),
                f"{sum(path['offset'] for path in members) / count:.1f}",
                f"{sum(path['crpr'] for path in members) / count:.1f}",
                sum(1 for path in members if path["at_launch"] < 0) if members[0]["at_launch"] == members[0]["at_launch"] else "n/a",
            ])
        writer.writerow([])
        writer.writerow(["start", "end", "slack", "without", "launch", "capture", "crpr", "hold", "buffers"])
        for path in sorted(paths, key=lambda path: path["without"]):
            writer.writerow([path["start"], path["end"], path["slack"], f"{path['without']:.1f}", path["launch"],
                             path["capture"], path["crpr"], path["hold"], " ".join(name for name, _ in path["buffers"])])


if __name__ == "__main__":
    main()
