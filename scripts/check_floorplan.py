#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets of the specification."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = {"lfe_slice": 50.0, "lfe_route_map": 52.0}
UTILIZATION_TOLERANCE = 1.0
TOP_LAYER = {"lfe_slice": "M6", "lfe_route_map": "M6", "lfe_top": "M7"}
CHAIN_LIMIT = 700
CHANNEL_LIMIT = 12.0
ECO_FREE_SHARE = 0.15
ECO_WINDOW = 1.0
ORIENTATIONS = {"N": "R0", "FN": "MY"}

PIN_SIDES = {
    "lfe_slice": [
        ("north", ["plan_*", "route_hold", "plan_close", "init_done", "sweep_done", "enq_quiet",
                   "drained", "rst_n", "clk", "scan_*"]),
        ("south", ["enq_*", "deq_*", "ret_*"]),
    ],
    "lfe_route_map": [
        ("south", ["plan_valid", "plan_beat*", "plan_more", "stranded*", "load_*", "clk", "rst_n"]),
        ("north", ["link_up*", "plan_links*", "plan_start", "plan_replan"]),
        ("west", ["tbl_*"]),
        ("east", ["scan_*"]),
    ],
    "lfe_top": [
        ("north", ["link_down*", "ref_clk", "ref_rst_n"]),
        ("west", ["ahb_*"]),
        ("south", ["qm*", "load_*", "clk", "rst_n"]),
        ("east", ["scan_*", "test_mode"]),
    ],
}
CENTRED_PINS = {"lfe_slice": [("clk", "north")], "lfe_top": [("clk", "south"), ("ref_clk", "north")]}


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.outputs = {}
        self.classes = {}
        for path in paths:
            macro = pin = None
            for line in Path(path).read_text().splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.outputs.setdefault(macro, set())
                elif macro and words[0] == "CLASS" and pin is None:
                    self.classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    self.outputs[macro].add(pin)
                elif macro and words[:2] == ["END", pin]:
                    pin = None


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, rows, step, pitch = (int(value) for value in match.groups())
            top = y + max(rows - 1, 0) * pitch
            self.rows.append((x / self.dbu, y / self.dbu, count, step / self.dbu, top / self.dbu))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3)) if place else None
            self.components[name] = (master, location)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
            self.pins[name] = (layer.group(1) if layer else None,
                               (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None)
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = block.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(\w+)=(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def netlist_area(path, lef):
    area = 0.0
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in lef.sizes:
            width, height = lef.sizes[match.group(1)]
            area += width * height
    return area


def box(design, lef, name):
    master, (x, y, orient) = design.components[name]
    width, height = lef.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class Checker:
    def __init__(self, level, design, lef, settings):
        self.level = level
        self.design = design
        self.lef = lef
        self.settings = settings
        self.failures = []
        self.macros = [name for name, (master, _) in design.components.items()
                       if lef.classes.get(master) == "BLOCK"]

    def fail(self, message):
        self.failures.append(message)

    def core(self):
        x_low = min(row[0] for row in self.design.rows)
        y_low = min(row[1] for row in self.design.rows)
        x_high = max(row[0] + row[2] * row[3] for row in self.design.rows)
        y_high = max(row[4] for row in self.design.rows) + 0.27
        return x_low, y_low, x_high, y_high

    def utilization(self, netlist):
        if self.level not in TARGET_UTILIZATION:
            return
        x_low, y_low, x_high, y_high = self.core()
        core_area = (x_high - x_low) * (y_high - y_low)
        start = 100.0 * netlist_area(netlist, self.lef) / core_area
        placed = 0.0
        for master, _ in self.design.components.values():
            if master in self.lef.sizes and not master.startswith(("FILLER", "DECAP")):
                placed += self.lef.sizes[master][0] * self.lef.sizes[master][1]
        placed = 100.0 * placed / core_area
        target = TARGET_UTILIZATION[self.level]
        print(f"utilization: {start:.1f}% from the netlist (target {target:.0f}%), {placed:.1f}% placed")
        if abs(start - target) > UTILIZATION_TOLERANCE:
            self.fail(f"utilization {start:.1f}% from the netlist, target {target:.0f}%")

    def keepouts(self):
        halo_x = float(self.settings.get("MACRO_ROWS_HALO_X", 0))
        halo_y = float(self.settings.get("MACRO_ROWS_HALO_Y", 0))
        zones = []
        for name in self.macros:
            x_low, y_low, x_high, y_high = box(self.design, self.lef, name)
            zones.append((name, x_low - halo_x + 0.01, y_low - halo_y + 0.01, x_high + halo_x - 0.01, y_high + halo_y - 0.01))
        inside = 0
        for name, (master, location) in self.design.components.items():
            if name in self.macros or location is None or master not in self.lef.sizes:
                continue
            x_low, y_low, x_high, y_high = box(self.design, self.lef, name)
            for zone in zones:
                if x_low < zone[3] and x_high > zone[1] and y_low < zone[4] and y_high > zone[2]:
                    inside += 1
                    if inside <= 3:
                        self.fail(f"keep-out: {name} lies within {halo_x} um of {zone[0]}")
                    break
        if inside > 3:
            self.fail(f"keep-out: {inside} cells lie in macro halos")

    def eco_room(self):
        patterns = self.settings.get("ECO_ROOM_CELLS", "").split()
        if self.level != "lfe_slice":
            return
        if not patterns:
            self.fail("ECO_ROOM_CELLS names no registers")
            return
        by_row = {}
        for name, (master, location) in self.design.components.items():
            if location is None or master not in self.lef.sizes or name in self.macros:
                continue
            x_low, y_low, x_high, _ = box(self.design, self.lef, name)
            by_row.setdefault(round(y_low, 3), []).append((x_low, x_high, name))
        window_total = 0.0
        used_total = 0.0
        for row_y, cells in by_row.items():
            for x_low, x_high, name in cells:
                if not any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns):
                    continue
                left, right = x_low - ECO_WINDOW, x_high + ECO_WINDOW
                window_total += right - left
                for other_low, other_high, _ in cells:
                    used_total += max(0.0, min(right, other_high) - max(left, other_low))
        if window_total == 0:
            self.fail("no register matches ECO_ROOM_CELLS")
            return
        share = 1.0 - used_total / window_total
        print(f"eco room: {100 * share:.1f}% of the sites within {ECO_WINDOW} um of the named registers are free")
        if share < ECO_FREE_SHARE:
            self.fail(f"eco room: {100 * share:.1f}% free beside the named registers, wanted {100 * ECO_FREE_SHARE:.0f}%")

    def orientations(self):
        for name in self.macros:
            orient = self.design.components[name][1][2]
            if orient not in ORIENTATIONS:
                self.fail(f"macro {name} is oriented {orient}, only R0 or MY are allowed")
            else:
                print(f"macro {name}: {ORIENTATIONS[orient]}")

    def side(self, location):
        x, y = location
        x_low, y_low, x_high, y_high = self.design.die
        distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        return min(distances, key=distances.get)

    def pin_sides(self):
        for name, (layer, location) in self.design.pins.items():
            if location is None:
                self.fail(f"pin {name} is not placed")
                continue
            base = name.split("[")[0]
            for wanted, patterns in PIN_SIDES[self.level]:
                if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                    if self.side(location) != wanted:
                        self.fail(f"pin {name} is on the {self.side(location)} edge, wanted {wanted}")
                    break
            else:
                if name not in ("VDD", "VSS"):
                    self.fail(f"pin {name} has no side in the floorplan")
        width = self.design.die[2] - self.design.die[0]
        for name, _ in CENTRED_PINS.get(self.level, []):
            if self.design.pins.get(name, (None, None))[1] is None:
                self.fail(f"pin {name} is missing")
                continue
            x = self.design.pins[name][1][0]
            if abs(x - width / 2.0) > 3.0:
                self.fail(f"pin {name} is {x - width / 2.0:+.1f} um from the centre of its edge")

    def layers(self):
        wanted = TOP_LAYER[self.level]
        if self.settings.get("MAX_ROUTING_LAYER") != wanted:
            self.fail(f"MAX_ROUTING_LAYER is {self.settings.get('MAX_ROUTING_LAYER')}, wanted {wanted}")
        top = int(wanted[1:])
        for name, (layer, _) in self.design.pins.items():
            if layer and layer.startswith("M") and int(layer[1:]) > top:
                self.fail(f"pin {name} is on {layer}, above {wanted}")

    def channels(self):
        if self.level != "lfe_top":
            return
        slices = sorted((box(self.design, self.lef, name) for name in self.macros
                         if self.design.components[name][0] == "lfe_slice"))
        maps = [box(self.design, self.lef, name) for name in self.macros
                if self.design.components[name][0] == "lfe_route_map"]
        gaps = [right[0] - left[2] for left, right in zip(slices, slices[1:])]
        if maps and slices:
            gaps.append(maps[0][1] - max(item[3] for item in slices))
        print("channels: " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um")
        for gap in gaps:
            if gap > CHANNEL_LIMIT + 1e-6 or gap <= 0:
                self.fail(f"channel of {gap:.2f} um, wanted above 0 and at most {CHANNEL_LIMIT}")

    def chains(self):
        pins_on_net = {}
        net_of = {}
        for net, members in self.design.nets.items():
            for instance, pin in members:
                net_of[(instance, pin)] = net
        chains = {}
        for spec in self.settings.get("SCAN_CHAINS", "").split():
            domain, span = spec.split(":")
            bounds = [int(value) for value in span.split("-")]
            first, last = bounds[0], bounds[-1]
            for index in range(first, last + 1):
                chains[index] = domain
        if not chains:
            self.fail("no scan chains are set")
        driver_cache = {}

        def driver(net):
            if net not in driver_cache:
                found = None
                for instance, pin in self.design.nets.get(net, []):
                    if instance == "PIN":
                        if self.design.pins.get(pin) and pin in self.input_ports:
                            found = ("PIN", pin)
                    elif pin in self.lef.outputs.get(self.design.components[instance][0], ()):
                        found = (instance, pin)
                driver_cache[net] = found
            return driver_cache[net]

        def clock_port(instance):
            net = net_of.get((instance, "CLK"))
            for _ in range(64):
                source = driver(net) if net else None
                if source is None:
                    return None
                if source[0] == "PIN":
                    return source[1]
                master = self.design.components[source[0]][0]
                following = "CLK" if master.startswith("ICG") else "A"
                net = net_of.get((source[0], following))
            return None

        def next_stage(net, end, depth=0):
            """The scan input or the chain's output that a net reaches through buffers."""
            members = self.design.nets.get(net, [])
            if ("PIN", end) in members:
                return ("end", None)
            for instance, pin in members:
                if instance != "PIN" and pin == "SI" and self.design.components[instance][0].startswith("SDF"):
                    return ("flop", instance)
            if depth < 24:
                for instance, pin in members:
                    if instance != "PIN" and pin == "A" and self.design.components[instance][0].startswith(("BUF", "INV", "HB")):
                        found = next_stage(net_of.get((instance, "Y")), end, depth + 1)
                        if found:
                            return found
            return None

        for index, domain in sorted(chains.items()):
            net = net_of.get(("PIN", f"scan_in[{index}]"))
            end = f"scan_out[{index}]"
            length = 0
            domains = set()
            seen = set()
            last = None
            reached = False
            while net is not None:
                found = next_stage(net, end)
                if found is None or found[1] in seen:
                    break
                if found[0] == "end":
                    reached = True
                    break
                seen.add(found[1])
                last = found[1]
                length += 1
                domains.add(clock_port(found[1]))
                net = net_of.get((found[1], "QN"))
            if not reached:
                self.fail(f"chain {index} does not reach scan_out[{index}]")
                continue
            sync_first = self.settings.get("SCAN_SYNC_FIRST_STAGES", "").split()
            if last and any(fnmatch.fnmatchcase(last.replace("\\", ""), pattern) for pattern in sync_first):
                self.fail(f"chain {index} ends on {last}, the first stage of a synchronizer")
            print(f"chain {index}: {length} flops, clocked by {' '.join(sorted(str(item) for item in domains))}")
            if length == 0 or length > CHAIN_LIMIT:
                self.fail(f"chain {index} holds {length} flops, wanted 1 to {CHAIN_LIMIT}")
            if domains != {domain}:
                self.fail(f"chain {index} is clocked by {sorted(str(item) for item in domains)}, wanted {domain}")

    @property
    def input_ports(self):
        if not hasattr(self, "_inputs"):
            self._inputs = {name for name in self.design.pins}
        return self._inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="a placement before legalization: halos and ECO room are judged later")
    args = parser.parse_args()

    lef = Lef(args.lef)
    design = Def(args.def_file)
    settings = read_settings(args.settings)
    checker = Checker(args.level, design, lef, settings)
    checker.utilization(args.netlist)
    if args.global_placement:
        print("keep-outs and ECO room: judged only once the cells are legalized")
    else:
        checker.keepouts()
        checker.eco_room()
    checker.orientations()
    checker.pin_sides()
    checker.layers()
    checker.channels()
    checker.chains()
    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"{args.level}: {'FAIL' if checker.failures else 'PASS'}")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
