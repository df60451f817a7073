#!/usr/bin/env python3
"""Compare the nets of a base DEF and an ECO DEF net by net.

A net whose connections are the same in both is held, and its routing must be the same
too. The script counts new, removed, reconnected and rerouted nets, and exits 1 if any
held net is routed differently.
"""

import argparse
import sys


def read_nets(path):
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            entry.extend(words)
            if words[-1] == ";":
                nets[(section, entry[1])] = split_entry(entry)
                entry = []
    return nets


def split_entry(words):
    """Connections as a set of (instance, pin), routing as a sorted list of paths."""
    connections = set()
    index = 2
    while index < len(words) and words[index] == "(":
        connections.add((words[index + 1], words[index + 2]))
        index += 4
    paths = []
    current = None
    for word in words[index:]:
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            if current:
                paths.append(" ".join(current))
            current = []
        elif word == "+" or word == ";":
            if current:
                paths.append(" ".join(current))
            current = None
        elif current is not None:
            current.append(word)
    if current:
        paths.append(" ".join(current))
    return connections, sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--list", type=int, default=10, help="held nets to name, at most")
    args = parser.parse_args()

    base = read_nets(args.base)
    eco = read_nets(args.eco)
    if not base or not eco:
        print("eco_net_diff: no nets read")
        return 1

    new = [key for key in eco if key not in base]
    removed = [key for key in base if key not in eco]
    reconnected = []
    held_moved = []
    held = 0
    for key in base:
        if key not in eco:
            continue
        base_pins, base_paths = base[key]
        eco_pins, eco_paths = eco[key]
        if base_pins != eco_pins:
            if base_paths != eco_paths:
                reconnected.append(key)
            continue
        held += 1
        if base_paths != eco_paths:
            held_moved.append(key)

    changed = len(new) + len(removed) + len(reconnected) + len(held_moved)
    print(f"nets: base {len(base)}, eco {len(eco)}")
    print(f"new {len(new)}, removed {len(removed)}, reconnected and rerouted {len(reconnected)}")
    print(f"held {held}, of which rerouted {len(held_moved)}")
    print(f"nets whose routing differs: {changed}")
    for section, name in held_moved[: args.list]:
        print(f"  held net rerouted: {name} ({section})")
    if held_moved:
        print("FAIL: held nets were rerouted")
        return 1
    print("PASS: only new and reconnected nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
