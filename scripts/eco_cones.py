#!/usr/bin/env python3
"""Write the edits that give a routed netlist the registers and cones of a resynthesized one."""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH_BLOCK = 256
BLOCKS = 24
CLOCK = "clock"

SCAN_ENABLE = "scan_en"
SCAN_PORTS = re.compile(r"^scan_(in|out)\[\d+\]$")


# liberty: pin directions and output functions

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["state"] = True
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin and match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        if any(function is None for function in cell["outputs"].values()):
            cell["state"] = True
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            node = f"({node} {'^' if operator == '^' else '|'} {term()})"
        return node

    def term():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = f"({node} & {factor()})"
        return node

    def factor():
        token = take()
        if token == "!":
            node = f"(~{factor()})"
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = "0" if token == "0" else "ALL"
        else:
            node = f"p[{token!r}]"
        while peek() == "'":
            take()
            node = f"(~{node})"
        return node

    return eval(f"lambda p, ALL: ({expression()}) & ALL")


# gate-level verilog

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
    ports = {}
    instances = {}
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            if keyword == "wire":
                continue
            rest = statement.split(None, 1)[1]
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = bus.group(3) if bus else rest
            for name in (item.strip() for item in names.split(",")):
                if bus:
                    high, low = sorted((int(bus.group(1)), int(bus.group(2))), reverse=True)
                    for index in range(low, high + 1):
                        ports[f"{name}[{index}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword == "assign":
            raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            pin, expression = pin_match.group(1), pin_match.group(2).strip()
            if expression.startswith("{"):
                items = [item.strip() for item in expression[1:-1].split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = unescape(item)
            elif expression:
                pins[pin] = unescape(expression)
        instances[unescape(name)] = (master, pins)
    return ports, instances


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    statements.append("".join(current))
    return statements


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def register_name(name):
    return name.split("$", 1)[0]


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise SystemExit(f"{path}: no liberty for {master} ({name})")
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if self.is_state(master) and not master.startswith("ICG"):
                self.registers[register_name(name) if "$" in name else name] = name

    def is_output(self, master, pin):
        return pin.split("[", 1)[0] in self.cells[master]["outputs"]

    def is_state(self, master):
        return self.cells[master]["state"]

    def inputs(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(master, pin)}

    def clock_gate(self, net):
        # the clock gate behind a clock pin, through the tree's buffers and inverters
        while net in self.driver:
            name, pin = self.driver[net]
            if name is None:
                return None
            master, pins = self.instances[name]
            if master.startswith("ICG"):
                return name
            inputs = self.inputs(name)
            if len(inputs) != 1:
                return None
            net = next(iter(inputs.values()))
        return None


# simulation with random words, the same for both designs at every register and port

def leaf_words(seed):
    modes = ["even", "low", "high", "mixed"]
    cache = {}

    def word(key):
        if key not in cache:
            local = random.Random(f"{seed}:{key}")
            value = 0
            for block in range(BLOCKS):
                mode = modes[block % len(modes)]
                if mode == "mixed":
                    mode = local.choice(["even", "low", "high"])
                bits = local.getrandbits(WIDTH_BLOCK)
                if mode != "even":
                    for _ in range(3):
                        other = local.getrandbits(WIDTH_BLOCK)
                        bits = bits & other if mode == "low" else bits | other
                value |= bits << (block * WIDTH_BLOCK)
            cache[key] = value
        return cache[key]

    return word


class Simulation:
    def __init__(self, design, functions, word):
        self.design = design
        self.functions = functions
        self.word = word
        self.full = (1 << (WIDTH_BLOCK * BLOCKS)) - 1
        self.values = {}
        self.rank = {}

    def leaf(self, name, master, pin):
        if master.startswith("ICG"):
            return CLOCK
        if pin.startswith("Q"):
            return self.word(("register", register_name(name)))
        return self.word(("macro", name, pin))

    def evaluate(self, name, values):
        master, pins = self.design.instances[name]
        arguments = {pin: values[net] for pin, net in self.design.inputs(name).items()}
        results = {}
        for pin, net in pins.items():
            if not self.design.is_output(master, pin):
                continue
            if any(argument == CLOCK for argument in arguments.values()):
                results[net] = CLOCK
            else:
                results[net] = self.functions[(master, pin)](arguments, self.full)
        return results

    def value(self, net):
        design = self.design
        values = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name is None:
                values[current] = 0 if pin == SCAN_ENABLE else self.word(("port", pin))
                stack.pop()
                continue
            master = design.instances[name][0]
            if design.is_state(master):
                values[current] = self.leaf(name, master, pin)
                stack.pop()
                continue
            pending = [net_in for net_in in design.inputs(name).values() if net_in not in values]
            if pending:
                stack.extend(pending)
                continue
            for net_out, result in self.evaluate(name, values).items():
                values[net_out] = result
                self.rank[net_out] = len(self.rank)
            stack.pop()
        return values[net]

    def fanout(self, net):
        # combinational gates behind a net, in evaluation order
        design = self.design
        seen = set()
        stack = [net]
        gates = set()
        while stack:
            current = stack.pop()
            for name, pin in design.loads.get(current, []):
                if name in gates or design.is_state(design.instances[name][0]):
                    continue
                gates.add(name)
                master, pins = design.instances[name]
                for pin_out, net_out in pins.items():
                    if design.is_output(master, pin_out) and net_out not in seen:
                        seen.add(net_out)
                        stack.append(net_out)
        return sorted(gates, key=lambda name: self.rank.get(self.output_net(name), 0))

    def output_net(self, name):
        master, pins = self.design.instances[name]
        return next((net for pin, net in pins.items() if self.design.is_output(master, pin)), None)

    def substitute(self, net, value):
        # the values that change when a net takes another value
        changed = {net: value}
        view = ChainedValues(changed, self.values)
        for name in self.fanout(net):
            for net_out, result in self.evaluate(name, view).items():
                if net_out != net and result != self.values.get(net_out):
                    changed[net_out] = result
        return changed


class ChainedValues:
    def __init__(self, first, second):
        self.first = first
        self.second = second

    def __getitem__(self, key):
        return self.first[key] if key in self.first else self.second[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit list for the layout session")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    functions = {}
    for master, cell in cells.items():
        for pin, text in cell["outputs"].items():
            if text is not None:
                functions[(master, pin)] = compile_function(text)

    routed = Design(arguments.routed, cells)
    patched = Design(arguments.patched, cells)
    word = leaf_words(arguments.seed)
    old = Simulation(routed, functions, word)
    new = Simulation(patched, functions, word)
    for design, simulation in ((routed, old), (patched, new)):
        for net in list(design.driver) + list(design.loads):
            simulation.value(net)
    full = old.full

    # clock gates pair by the registers they clock
    gate_votes = defaultdict(lambda: defaultdict(int))
    for register, name in patched.registers.items():
        pins = patched.instances[name][1]
        if "CLK" not in pins or register not in routed.registers:
            continue
        routed_pins = routed.instances[routed.registers[register]][1]
        gate_votes[patched.clock_gate(pins["CLK"])][routed.clock_gate(routed_pins["CLK"])] += 1
    gate_pairs = {gate: max(votes, key=votes.get) for gate, votes in gate_votes.items()}

    def port_driver(port):
        # an output port keeps its buffer, whose input is rewired
        source = routed.driver.get(port)
        if source and source[0] and routed.instances[source[0]][0].startswith("BUF"):
            return source[0], next(iter(routed.inputs(source[0]).values()))
        return None, port

    def port_input(port):
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and routed.instances[loads[0][0]][0].startswith("BUF"):
            return old.output_net(loads[0][0])
        return port

    # endpoints in functional mode: register, clock-gate and bank inputs, and output ports
    new_registers = [register for register in patched.registers if register not in routed.registers]
    removed_registers = [register for register in routed.registers if register not in patched.registers]
    endpoints = []
    for register, name in patched.registers.items():
        for pin, net in patched.inputs(name).items():
            if pin in ("CLK", "clk"):
                continue
            if register in new_registers:
                endpoints.append({"instance": name, "pin": pin, "net": None, "target": net, "new": True})
            else:
                instance = routed.registers[register]
                endpoints.append({"instance": instance, "pin": pin,
                                  "net": routed.instances[instance][1].get(pin), "target": net})
    for gate, routed_gate in gate_pairs.items():
        if gate is not None and routed_gate is not None:
            endpoints.append({"instance": routed_gate, "pin": "ENA",
                              "net": routed.instances[routed_gate][1]["ENA"],
                              "target": patched.instances[gate][1]["ENA"]})
    for port, direction in patched.ports.items():
        if direction == "output" and not SCAN_PORTS.match(port):
            buffer, net = port_driver(port)
            endpoints.append({"instance": buffer, "pin": "A" if buffer else port, "net": net,
                              "target": port, "port": buffer is None})
    for endpoint in endpoints:
        endpoint["want"] = new.value(endpoint["target"])
    by_net = defaultdict(list)
    for index, endpoint in enumerate(endpoints):
        if endpoint["net"] is not None:
            by_net[endpoint["net"]].append(index)

    def missing():
        return [index for index, endpoint in enumerate(endpoints)
                if endpoint["net"] is None or old.values.get(endpoint["net"]) != endpoint["want"]]

    changed = missing()
    first_changed = list(changed)

    # Cut points: a routed net that, given the value of a patched net, mends changed endpoints
    # and breaks none. A change upstream of many registers (an enable, say) is mended once there
    # instead of by copying every cone behind it.
    patched_values = defaultdict(list)
    for net, value in new.values.items():
        if value != CLOCK:
            patched_values[value].append(net)
    routed_values = set(old.values.values())
    cone = set()
    stack = [endpoints[index]["target"] for index in changed]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        source = patched.driver.get(net)
        if source and source[0] and not patched.is_state(patched.instances[source[0]][0]):
            stack.extend(patched.inputs(source[0]).values())
    candidate_values = {new.values[net] for net in cone} - {CLOCK}
    substitutions = []
    original = dict(old.values)
    for _ in range(64):
        reach = defaultdict(int)
        for bit, index in enumerate(changed):
            net = endpoints[index]["net"]
            if net is None:
                continue
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                reach[current] |= 1 << bit
                source = routed.driver.get(current)
                if source and source[0] and not routed.is_state(routed.instances[source[0]][0]):
                    stack.extend(routed.inputs(source[0]).values())
        candidates = [net for net in reach
                      if old.values.get(net) not in (CLOCK, None) and old.values[net] not in patched_values
                      and not routed.ports.get(net)]
        candidates.sort(key=lambda net: -bin(reach[net]).count("1"))
        best = None
        for net in candidates[:400]:
            difference = 0
            bits = reach[net]
            for bit, index in enumerate(changed):
                if bits >> bit & 1:
                    difference |= old.values[endpoints[index]["net"]] ^ endpoints[index]["want"]
            current = old.values[net]
            for value in candidate_values:
                flipped = current ^ value
                if difference & ~flipped:
                    continue
                result = old.substitute(net, value)
                mended = broken = 0
                for net_out, result_value in result.items():
                    for index in by_net.get(net_out, []):
                        want = endpoints[index]["want"]
                        if old.values[net_out] != want and result_value == want:
                            mended += 1
                        elif old.values[net_out] == want and result_value != want:
                            broken += 1
                if broken == 0 and mended > 0:
                    cost = 0 if value in routed_values else 1
                    score = (mended, -cost)
                    if best is None or score > best[0]:
                        best = (score, net, value, result)
            if best and best[0][0] == bin(bits).count("1"):
                break
        if best is None:
            break
        _, net, value, result = best
        old.values.update(result)
        substitutions.append((net, value))
        changed = missing()
        if not changed:
            break

    # routed nets by value, the fewest buffers from their source first
    def value_table(values, excluded):
        table = {}
        depth = {}
        for net in sorted(values, key=lambda net: old.rank.get(net, -1)):
            value = values[net]
            if value == CLOCK or value in (0, full) or net in excluded or net not in routed.driver:
                continue
            source = routed.driver[net]
            level = 0
            if source[0] is not None and routed.instances[source[0]][0].startswith(("BUF", "HB")):
                level = 1 + depth.get(next(iter(routed.inputs(source[0]).values())), 0)
            depth[net] = level
            if value not in table or level < depth[table[value]]:
                table[value] = net
        return table

    # A cut point's new source must not lie behind it, or the edit closes a loop.
    behind = set()
    for net, _ in substitutions:
        behind.add(net)
        for name in old.fanout(net):
            behind.update(net_out for pin, net_out in routed.instances[name][1].items()
                          if routed.is_output(routed.instances[name][0], pin))
    by_value = value_table(original, behind)

    edits = []
    made = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"eco_{kind}_{counter[0]}"

    for register in new_registers:
        name = patched.registers[register]
        master, pins = patched.instances[name]
        drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not drive:
            raise SystemExit(f"new register {name} is a {master}, which has no scan twin")
        gate = gate_pairs.get(patched.clock_gate(pins["CLK"])) if "CLK" in pins else None
        if gate is None:
            raise SystemExit(f"new register {name} is on no existing clock gate")
        output = f"eco_{counter[0] + 1}_qn"
        counter[0] += 1
        edits.append(("flop", name, f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}", gate))
        edits.append(("net", output))
        edits.append(("pin", name, "QN", output))
        made[pins["QN"]] = output

    def realize(net):
        if net in made:
            return made[net]
        value = new.values[net]
        source = patched.driver.get(net)
        result = None
        if source and source[0] is None:
            result = port_input(source[1])
        elif source and patched.is_state(patched.instances[source[0]][0]):
            name, pin = source
            if pin.startswith("Q"):
                result = routed.instances[routed.registers[register_name(name)]][1][pin]
            else:
                result = routed.instances[name][1][pin]
        elif value in by_value:
            result = by_value[value]
        elif value not in (0, full) and (full ^ value) in by_value:
            inverter = new_name("inverter")
            result = inverter + "_y"
            edits.append(("cell", inverter, "INVx1_ASAP7_75t_R"))
            edits.append(("net", result))
            edits.append(("pin", inverter, "A", by_value[full ^ value]))
            edits.append(("pin", inverter, "Y", result))
        if result is None:
            if source is None:
                raise SystemExit(f"patched net {net} has no driver")
            name, pin = source
            master, pins = patched.instances[name]
            copy = new_name("gate")
            connections = [(pin_in, realize(net_in)) for pin_in, net_in in patched.inputs(name).items()]
            edits.append(("cell", copy, master))
            for pin_in, net_in in connections:
                edits.append(("pin", copy, pin_in, net_in))
            for pin_out, net_out in pins.items():
                if patched.is_output(master, pin_out):
                    made_net = f"{copy}_{pin_out.lower()}"
                    edits.append(("net", made_net))
                    edits.append(("pin", copy, pin_out, made_net))
                    made[net_out] = made_net
                    if new.values[net_out] not in by_value:
                        by_value[new.values[net_out]] = made_net
            result = made[net]
        made[net] = result
        return result

    def tie(net):
        source = patched.driver.get(net)
        return bool(source and source[0] and patched.instances[source[0]][0].startswith("TIE"))

    for net, value in substitutions:
        source = min(patched_values[value], key=lambda net: (not tie(net), net not in made))
        edits.append(("substitute", net, realize(source)))
    by_value.update(value_table(old.values, {net for net, _ in substitutions}))
    for index in changed:
        endpoint = endpoints[index]
        target = realize(endpoint["target"])
        if endpoint.get("new"):
            edits.append(("pin", endpoint["instance"], endpoint["pin"], target))
        elif endpoint.get("port"):
            edits.append(("port", endpoint["pin"], target))
        else:
            edits.append(("rewire", endpoint["instance"], endpoint["pin"], target))
    for register in removed_registers:
        edits.append(("remove", routed.registers[register]))

    with open(arguments.edits, "w") as handle:
        for edit in edits:
            handle.write(" ".join("{" + str(field) + "}" for field in edit) + "\n")

    cells_made = sum(1 for edit in edits if edit[0] in ("cell", "flop"))
    print(f"eco cones: {len(first_changed)} endpoints changed, {len(substitutions)} cut points mend "
          f"{len(first_changed) - len(changed)}, {len(changed)} take new cones; {len(new_registers)} "
          f"registers added, {len(removed_registers)} removed, {cells_made} cells added")
    kinds = defaultdict(int)
    for index in first_changed:
        endpoint = endpoints[index]
        kinds[re.sub(r"\[\d+\]", "[]", f"{register_name(endpoint['instance'] or '')}/{endpoint['pin']}")] += 1
    for key, count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"  {count:5d} {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
