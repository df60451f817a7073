#!/usr/bin/env python3
"""Derive a level's die and core from its netlist (partitions) or its blocks (top)."""
import argparse
import math
import re
import sys
from pathlib import Path

CORE_MARGIN = 1.08
WIDTH_GRID = 0.432
HEIGHT_GRID = 2.16


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def partition(args, sizes):
    counts = netlist_masters(args.netlist)
    cell_area = 0.0
    macro_area = 0.0
    missing = []
    for master, count in counts.items():
        if master not in sizes:
            missing.append(master)
            continue
        width, height = sizes[master]
        if height > 1.0:
            macro_area += count * width * height
        else:
            cell_area += count * width * height
    if missing:
        sys.exit(f"outline: no LEF size for {', '.join(sorted(missing)[:5])}")
    core_area = (cell_area + macro_area) / args.utilization
    core_width = math.sqrt(core_area / args.aspect)
    if args.min_core:
        core_width = max(core_width, args.min_core[0], args.min_core[1] / args.aspect)
    die_width = snap_up(core_width + 2 * CORE_MARGIN, WIDTH_GRID)
    die_height = snap_up(args.aspect * (die_width - 2 * CORE_MARGIN) + 2 * CORE_MARGIN, HEIGHT_GRID)
    return die_width, die_height, cell_area, macro_area


def top(args, sizes):
    slice_width, slice_height = sizes["lfe_slice"]
    map_width, map_height = sizes["lfe_route_map"]
    die_width = args.edge + 4 * slice_width + 3 * args.channel + args.edge
    die_height = args.strip + slice_height + args.channel + map_height + args.north
    return snap_up(die_width, WIDTH_GRID), snap_up(die_height, HEIGHT_GRID), 0.0, 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--aspect", type=float, default=1.0)
    parser.add_argument("--min-core", type=float, nargs=2, help="width and height the macros need")
    parser.add_argument("--top", action="store_true")
    parser.add_argument("--edge", type=float, default=10.0)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--strip", type=float, default=5.0)
    parser.add_argument("--north", type=float, default=13.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    if args.top:
        die_width, die_height, cell_area, macro_area = top(args, sizes)
    else:
        die_width, die_height, cell_area, macro_area = partition(args, sizes)

    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    lines = [
        f"# cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core),
    ]
    text = "\n".join(lines) + "\n"
    output = Path(args.output)
    if not output.exists() or output.read_text() != text:
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)
    print(f"{output}: {die_width:.3f} x {die_height:.3f} um")


if __name__ == "__main__":
    main()
