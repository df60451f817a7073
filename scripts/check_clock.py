#!/usr/bin/env python3
"""Hold the clock trees to the insertion and skew limits, inside each partition and across the hierarchy."""
import argparse
import sys
from pathlib import Path

PARTITION_INSERTION = 350.0
HIERARCHY_INSERTION = 595.0
PARTITION_SKEW = 80.0
HIERARCHY_SKEW = 100.0


def read_arrivals(path):
    """Register arrivals by clock and by port group as (count, earliest, latest), and partition
    clock pins, in ps."""
    registers, ports, partitions = {}, {}, []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "registers" and len(words) == 5:
            registers[words[1]] = (int(words[2]), float(words[3]), float(words[4]))
        elif words[0] == "ports" and len(words) == 5:
            ports[words[1]] = (int(words[2]), float(words[3]), float(words[4]))
        elif words[0] == "partition" and len(words) == 4:
            partitions.append((words[1], words[2], float(words[3])))
        else:
            raise ValueError(f"{path}: cannot read the line '{line}'")
    if not registers:
        raise ValueError(f"{path} holds no register arrivals")
    return registers, ports, partitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--partition", nargs="*", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--top", metavar="FILE")
    parser.add_argument("--latencies", metavar="FILE", help="the latencies from the top's clock pin, for the hand-off")
    args = parser.parse_args()

    failures = []
    inside = {}
    groups = {}
    latencies = []
    print(f"{'level':<24} {'clock':<8} {'registers':>9} {'earliest':>9} {'latest':>9} {'skew':>7}")
    for entry in args.partition:
        level, path = entry.split("=", 1)
        registers, ports, _ = read_arrivals(path)
        inside[level] = registers
        groups[level] = ports
        for clock, (count, earliest, latest) in registers.items():
            print(f"{level:<24} {clock:<8} {count:>9} {earliest:>9.1f} {latest:>9.1f} {latest - earliest:>7.1f}")
            if latest > PARTITION_INSERTION:
                failures.append(f"{level} {clock}: insertion {latest:.1f} ps, limit {PARTITION_INSERTION:.0f}")
            if latest - earliest > PARTITION_SKEW:
                failures.append(f"{level} {clock}: skew {latest - earliest:.1f} ps, limit {PARTITION_SKEW:.0f}")

    # each partition's registers as seen from the top's clock pin
    if args.top:
        registers, _, partitions = read_arrivals(args.top)
        for clock, (_, earliest, latest) in sorted(registers.items()):
            latencies.append(("top", f"{clock} registers", earliest, latest))
        spans = {clock: [earliest, latest] for clock, (_, earliest, latest) in registers.items()}
        for instance, level, pin_arrival in partitions:
            if level not in inside or "clk" not in inside[level]:
                failures.append(f"{instance}: no arrivals inside {level}")
                continue
            _, earliest, latest = inside[level]["clk"]
            print(f"{instance:<24} {'clk':<8} {'pin':>9} {pin_arrival:>9.1f} {'':>9} {'':>7}")
            latencies.append((instance, "registers", pin_arrival + earliest, pin_arrival + latest))
            for group, (_, group_earliest, group_latest) in sorted(groups[level].items()):
                latencies.append((instance, f"{group} port registers", pin_arrival + group_earliest,
                                  pin_arrival + group_latest))
            span = spans.setdefault("clk", [pin_arrival + earliest, pin_arrival + latest])
            span[0] = min(span[0], pin_arrival + earliest)
            span[1] = max(span[1], pin_arrival + latest)
        for clock, (earliest, latest) in spans.items():
            print(f"{'hierarchy':<24} {clock:<8} {'':>9} {earliest:>9.1f} {latest:>9.1f} {latest - earliest:>7.1f}")
            if latest > HIERARCHY_INSERTION:
                failures.append(f"hierarchy {clock}: insertion {latest:.1f} ps, limit {HIERARCHY_INSERTION:.0f}")
            if latest - earliest > HIERARCHY_SKEW:
                failures.append(f"hierarchy {clock}: skew {latest - earliest:.1f} ps, limit {HIERARCHY_SKEW:.0f}")

    if args.latencies:
        lines = [f"clock latency from the top's clk pin at the {args.corner} corner, ps"]
        lines += [f"{instance} {what}: {earliest:.1f} to {latest:.1f}" for instance, what, earliest, latest in latencies]
        Path(args.latencies).write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock tree {args.corner}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
