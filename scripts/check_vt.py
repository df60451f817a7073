#!/usr/bin/env python3
"""Hold the share of SLVT cells to its limit in each level and over the whole design."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    masters = Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--top", help="the level whose instances of the others make the whole design")
    args = parser.parse_args()

    levels = {}
    for entry in args.netlist:
        level, path = entry.split("=", 1)
        levels[level] = count_masters(path)

    # standard cells by threshold voltage, physical-only cells aside
    shares = {}
    print(f"{'level':<16} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT %':>7}")
    for level, masters in levels.items():
        flavours = Counter()
        for master, count in masters.items():
            match = STANDARD_CELL.search(master)
            if match and not PHYSICAL.match(master):
                flavours[match.group(1)] += count
        shares[level] = flavours

    if args.top:
        whole = Counter(shares[args.top])
        for level in levels:
            copies = levels[args.top].get(level, 0)
            for flavour, count in shares[level].items():
                whole[flavour] += copies * count
        shares["whole design"] = whole

    failures = []
    for level, flavours in shares.items():
        total = sum(flavours.values())
        if total == 0:
            failures.append(f"{level}: no standard cells")
            continue
        share = 100.0 * flavours["SL"] / total
        print(f"{level:<16} {total:>8} {flavours['SL']:>7} {flavours['L']:>7} {flavours['R']:>7} {share:>7.1f}")
        if share > SLVT_LIMIT:
            failures.append(f"{level}: {share:.1f}% SLVT, limit {SLVT_LIMIT:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"threshold voltages: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
