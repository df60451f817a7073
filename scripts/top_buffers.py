"""Buffers, lengths and layers of the top's nets by group, from the dumps of top_nets.tcl."""

import argparse
import collections
import csv
import re

STAGES = ["3_3_place_gp", "3_4_place_resized", "4_1_cts", "5_1_grt"]
STAGE_NAMES = {
    "3_3_place_gp": "global placement",
    "3_4_place_resized": "placement repair",
    "4_1_cts": "clock tree repair",
    "5_1_grt": "global route repair",
}
KINDS = [
    ("input", "port"), ("output", "port"), ("load_slew", "design"), ("wire", "length"),
    ("max_length", "length"), ("rebuffer", "setup"), ("split", "setup"), ("hold", "hold"),
    ("clkbuf", "clock"), ("port_balance", "clock"), ("scan_en_", "enable tree"),
    ("test_mode_", "enable tree"), ("scan_out_buffer", "scan"),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SLICE_PLAN = re.compile(r"^u_slice\d/(plan_|route_hold|plan_close)")
MAP_PLAN = re.compile(r"^u_route_map/(plan_beat|plan_valid|plan_more)")
GROUPS = [
    "plan broadcast to slices", "plan beat", "link state", "route map unit outputs",
    "QM inputs", "QM outputs", "load stream", "AHB", "test enables", "link-down inputs",
    "scan ports", "resets", "others",
]


def plain(name):
    return name.replace("\\", "")


def split_pin(text):
    name, _, where = text.rpartition("@")
    x, y = where.split(",")
    return plain(name), float(x), float(y)


def read_cells(folder):
    cells = {}
    with open(f"{folder}/cells.tsv") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            name, master, kind = plain(row[0]), row[1], row[2]
            box = [float(value) for value in row[3:7]]
            cells[name] = (master, kind, box)
    return cells


def read_nets(folder):
    nets = {}
    with open(f"{folder}/nets.tsv") as handle:
        for row in csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE):
            name, kind, driver, loads, length = row
            nets[plain(name)] = {
                "type": kind,
                "driver": split_pin(driver) if driver else None,
                "loads": [split_pin(load) for load in loads.split()],
                "length": float(length),
            }
    return nets


def read_def_layers(path):
    lengths = collections.defaultdict(lambda: collections.Counter())
    net = None
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = plain(words[1])
                continue
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED"):
                    layer = words[index + 1]
                    text = re.split(r"\b(?:RECT|VIRTUAL|NEW)\b", " ".join(words[index + 2:]))[0]
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text)
                    previous = None
                    for x, y in points:
                        if previous is not None:
                            x = previous[0] if x == "*" else float(x)
                            y = previous[1] if y == "*" else float(y)
                            lengths[net][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                        else:
                            x, y = float(x), float(y)
                        previous = (x, y)
                    break
    return lengths


def kind_of(name):
    for prefix, kind in KINDS:
        if name.startswith(prefix):
            return kind
    return "synthesis"


def spanning_length(points):
    """Rectilinear minimum spanning tree, which is at most 1.5 times the Steiner tree."""
    if len(points) < 2:
        return 0.0
    distance = [abs(points[0][0] - x) + abs(points[0][1] - y) for x, y in points]
    done = [False] * len(points)
    done[0] = True
    total = 0.0
    for _ in range(len(points) - 1):
        best = min((value, index) for index, value in enumerate(distance) if not done[index])
        total += best[0]
        done[best[1]] = True
        bx, by = points[best[1]]
        for index, (x, y) in enumerate(points):
            if not done[index]:
                distance[index] = min(distance[index], abs(bx - x) + abs(by - y))
    return total


def group_of(driver, sinks):
    sink_names = [sink[0] for sink in sinks]
    ports = [name[5:] for name in sink_names if name.startswith("port:")]
    if driver.startswith("port:"):
        port = driver[5:]
        for pattern, group in [("qm", "QM inputs"), ("load_", "load stream"), ("ahb_", "AHB"),
                               ("scan_en", "test enables"), ("test_mode", "test enables"),
                               ("link_down", "link-down inputs"), ("scan_in", "scan ports"),
                               ("rst_n", "resets"), ("ref_rst_n", "resets")]:
            if port.startswith(pattern):
                return group
        return "others"
    if any(port.startswith("qm") for port in ports):
        return "QM outputs"
    if any(port.startswith("ahb_") for port in ports):
        return "AHB"
    if any(port.startswith("scan_out") for port in ports):
        return "scan ports"
    if driver.startswith("u_sequencer") and any(SLICE_PLAN.match(name) for name in sink_names):
        return "plan broadcast to slices"
    if MAP_PLAN.match(driver) or (driver.startswith("u_sequencer") and any(name.startswith("u_route_map/plan_") for name in sink_names)):
        return "plan beat"
    if driver.startswith("u_link_state") or driver.startswith("u_link_capture"):
        return "link state"
    if driver.startswith("u_route_map/"):
        return "route map unit outputs"
    if driver.startswith("u_load"):
        return "load stream"
    if driver.startswith("u_ahb"):
        return "AHB"
    if driver.startswith("u_rst_sync"):
        return "resets"
    return "others"


def origin(root, nets, cells, input_net):
    """The driver of a net, looked for behind the inverters that follow scan flops."""
    driver = nets[root]["driver"][0] if nets[root]["driver"] else ""
    for _ in range(20):
        inst = driver.rpartition("/")[0]
        if not (inst in cells and cells[inst][1] in ("inv", "buf") and inst in input_net):
            break
        before = nets[input_net[inst]]["driver"]
        if before is None:
            break
        driver = before[0]
    return driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", required=True, help="folder with one dump of top_nets.tcl a stage")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--congestion", help="congestion report of global routing, to count its nets by group")
    args = parser.parse_args()

    cells = read_cells(f"{args.stages}/6_final")
    nets = read_nets(f"{args.stages}/6_final")
    layers = read_def_layers(args.def_file)
    first_seen = {}
    for stage in STAGES:
        for name in read_cells(f"{args.stages}/{stage}"):
            first_seen.setdefault(name, stage)

    # repeater trees: the net at each buffer's input is its parent
    input_net = {}
    for name, net in nets.items():
        for load, _, _ in net["loads"]:
            inst, _, pin = load.rpartition("/")
            if inst in cells and cells[inst][1] in ("buf", "inv") and pin == "A":
                input_net[inst] = name
    children = collections.defaultdict(list)
    roots = []
    for name, net in nets.items():
        if net["type"] == "CLOCK" or net["driver"] is None:
            continue
        inst = net["driver"][0].rpartition("/")[0]
        if inst in cells and cells[inst][1] == "buf" and kind_of(inst) not in ("synthesis", "clock") and inst in input_net:
            children[input_net[inst]].append((inst, name))
        else:
            roots.append(name)

    rows = []
    buffer_rows = []
    net_group = {}
    for root in roots:
        stack = [root]
        tree_nets = []
        buffers = []
        while stack:
            name = stack.pop()
            tree_nets.append(name)
            for inst, child in children.get(name, []):
                buffers.append(inst)
                stack.append(child)
        sinks = []
        for name in tree_nets:
            for load in nets[name]["loads"]:
                inst = load[0].rpartition("/")[0]
                if not (inst in cells and cells[inst][1] == "buf" and inst in dict(children.get(name, []))):
                    sinks.append(load)
        group = group_of(origin(root, nets, cells, input_net), sinks)
        net_group.update((name, group) for name in tree_nets)
        points = [nets[root]["driver"][1:]] + [sink[1:] for sink in sinks]
        per_layer = collections.Counter()
        for name in tree_nets:
            per_layer.update(layers.get(name, {}))
        rows.append({
            "root": root, "group": group, "sinks": len(sinks), "buffers": len(buffers),
            "spanning": spanning_length(points) if len(points) < 400 else 0.0,
            "routed": sum(per_layer.values()),
            **{layer: per_layer[layer] for layer in LAYERS},
            **collections.Counter(f"{kind_of(inst)}@{first_seen.get(inst, 'after')}" for inst in buffers),
        })
        for inst in buffers:
            master, _, box = cells[inst]
            buffer_rows.append([inst, master, kind_of(inst), first_seen.get(inst, "after"), group, root,
                                f"{(box[0] + box[2]) / 2:.2f}", f"{(box[1] + box[3]) / 2:.2f}"])

    with open(f"{args.output}/buffers.tsv", "w") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["buffer", "master", "kind", "stage", "group", "root", "x", "y"])
        writer.writerows(buffer_rows)
    with open(f"{args.output}/trees.tsv", "w") as handle:
        keys = sorted({key for row in rows for key in row})
        writer = csv.DictWriter(handle, fieldnames=keys, delimiter="\t", restval=0)
        writer.writeheader()
        writer.writerows(rows)

    # tables by group
    kinds = sorted({key for row in rows for key in row if "@" in key})
    with open(f"{args.output}/groups.txt", "w") as handle:
        handle.write("group\tnets\tbuffered\tspanning um (mean)\trouted um (total)\trouted um (mean)\trouted um (max)\t"
                     + "\t".join(f"{layer} %" for layer in LAYERS) + "\tbuffers\tper net\n")
        for group in GROUPS:
            members = [row for row in rows if row["group"] == group]
            if not members:
                continue
            routed = sum(row["routed"] for row in members)
            buffers = sum(row["buffers"] for row in members)
            handle.write("\t".join([
                group, str(len(members)), str(sum(1 for row in members if row["buffers"])),
                f"{sum(row['spanning'] for row in members) / len(members):.0f}",
                f"{routed:.0f}", f"{routed / len(members):.0f}", f"{max(row['routed'] for row in members):.0f}",
                *[f"{100 * sum(row[layer] for row in members) / max(routed, 1):.0f}" for layer in LAYERS],
                str(buffers), f"{buffers / len(members):.2f}",
            ]) + "\n")
        handle.write("\ngroup\t" + "\t".join(kinds) + "\n")
        for group in GROUPS:
            members = [row for row in rows if row["group"] == group]
            if members:
                handle.write(group + "\t" + "\t".join(str(sum(row.get(kind, 0) for row in members)) for kind in kinds) + "\n")

    if args.congestion:
        with open(args.congestion) as handle:
            markers = handle.read().split("violation type: ")[1:]
        with open(f"{args.output}/congestion.txt", "w") as handle:
            handle.write("kind\tx low\ty low\tx high\ty high\tlayer\tover\tnets by group\n")
            for marker in markers:
                kind = marker.split("\n")[0].split()[0].lower()
                box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", marker).groups()
                over = re.search(r"congestion:(\d+)", marker).group(1)
                groups = collections.Counter(net_group.get(plain(name), "clock or other") for name in re.findall(r"net:(\S+)", marker))
                handle.write("\t".join([kind, *box, over, ", ".join(f"{group} {count}" for group, count in groups.most_common())]) + "\n")


if __name__ == "__main__":
    main()
