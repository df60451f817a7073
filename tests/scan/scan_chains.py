#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write the shift testbench's chain table."""
import argparse
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 700
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^(INV|CKINV)\w*x")
TOP_INPUTS_HIGH = {"scan_en", "test_mode"}
RESETS = {"rst_n", "ref_rst_n"}
CLOCKS = {"clk", "ref_clk"}


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, expression):
        """The nets of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        if re.match(r"^\d*'[bhd]", expression) or expression == "":
            return [None]
        name = identifier(expression)
        if name in self.ports and self.ports[name][1] is not None and not expression.endswith("]"):
            high, low = self.ports[name][1]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        modules[module.name] = module
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if declaration:
                direction, high, low, names = declaration.groups()
                width = (int(high), int(low)) if high is not None else None
                for name in names.split(","):
                    module.ports[identifier(name)] = (direction, width)
                continue
            if statement.startswith("wire") or statement.startswith("reg"):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(module.bits(left), module.bits(right)):
                    if target and source:
                        module.aliases[target] = source
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                master, name, body = instance.groups()
                pins = {}
                for connection in split_top(body):
                    pin = re.match(r"\s*\.(\\?\S+?)\s*\((.*)\)\s*$", connection, re.S)
                    if pin:
                        pins[identifier(pin.group(1))] = pin.group(2)
                module.instances[identifier(name)] = (master, pins)
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}

    def load_map(self, module):
        if module.name not in self.loads:
            loads = {}
            for name, (master, pins) in module.instances.items():
                for pin, expression in pins.items():
                    bits = module.bits(expression)
                    if master in self.modules:
                        width = self.modules[master].ports.get(pin, ("", None))[1]
                        if width is not None:
                            high, low = width
                            step = -1 if high >= low else 1
                            names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                            for bit, net in zip(names, bits):
                                if net:
                                    loads.setdefault(module.root(net), []).append((name, bit))
                            continue
                    if bits[0]:
                        loads.setdefault(module.root(bits[0]), []).append((name, pin))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def output_net(self, module, instance, pin):
        master, pins = module.instances[instance]
        if master in self.modules:
            bus, index = re.match(r"(\w+)\[(\d+)\]", pin).groups()
            high, low = self.modules[master].ports[bus][1]
            bits = module.bits(pins[bus])
            return module.root(bits[abs(high - int(index))] or "")
        return module.root(module.bits(pins[pin])[0] or "")

    def next_stages(self, module, net, end, depth=0):
        """Where a net leads through buffers and inverters: (kind, instance, pin, inversions)."""
        found = []
        if module.root(end) == net:
            found.append(("end", None, None, 0))
        for instance, pin in self.load_map(module).get(net, []):
            master = module.instances[instance][0]
            if master in self.modules and pin.startswith("scan_in["):
                found.append(("partition", instance, pin, 0))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, pin, 0))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and depth < 32:
                inversion = 1 if INVERTER.match(master) else 0
                for kind, name, stage_pin, inversions in self.next_stages(
                        module, self.output_net(module, instance, "Y"), end, depth + 1):
                    found.append((kind, name, stage_pin, inversions + inversion))
        return found

    def trace(self, module, index):
        """Flops and inversions from scan_in[index] to scan_out[index] of a module."""
        net = module.root(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        length, inversions, seen = 0, 0, set()
        while True:
            stages = self.next_stages(module, net, end)
            if len(stages) != 1:
                where = "no scan input or scan_out" if not stages else \
                    "several scan inputs: " + ", ".join(str(stage[1] or end) for stage in stages)
                raise ValueError(f"{module.name} chain {index}: net {net} reaches {where}")
            kind, instance, pin, inverted = stages[0]
            inversions += inverted
            if kind == "end":
                return length, inversions
            if instance in seen:
                raise ValueError(f"{module.name} chain {index}: loops at {instance}")
            seen.add(instance)
            if kind == "flop":
                length += 1
                inversions += 1
                net = self.output_net(module, instance, "QN")
            else:
                inner = int(pin[len("scan_in["):-1])
                inner_length, inner_inversions = self.trace(self.modules[module.instances[instance][0]], inner)
                length += inner_length
                inversions += inner_inversions
                net = self.output_net(module, instance, f"scan_out[{inner}]")


def dut_instance(module):
    lines = [f"  {module.name} dut ("]
    connections = []
    for name, (direction, width) in module.ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction != "input":
            connections.append(f"    .{name}()")
        elif name in CLOCKS:
            connections.append(f"    .{name}(clk)")
        elif name in TOP_INPUTS_HIGH:
            connections.append(f"    .{name}(1'b1)")
        elif name in RESETS:
            # both resets are asserted across a shift
            connections.append(f"    .{name}(1'b0)")
        else:
            connections.append(f"    .{name}('0)")
    return "\n".join(lines + [",\n".join(connections), "  );", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
    top = modules[args.top]
    chains = top.ports["scan_in"][1][0] + 1
    tracer = Tracer(modules)

    lengths, inversions, failures = [], [], []
    for index in range(chains):
        try:
            length, inverted = tracer.trace(top, index)
        except ValueError as error:
            failures.append(str(error))
            length, inverted = 0, 0
        lengths.append(length)
        inversions.append(inverted % 2)
        if length > CHAIN_LIMIT:
            failures.append(f"chain {index} holds {length} flops, over {CHAIN_LIMIT}")
        if length == 0:
            failures.append(f"chain {index} holds no flop")
    print(f"{args.top}: {chains} chains, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.svh").write_text(
        f"localparam int CHAINS = {chains};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(value) for value in inversions)}}};\n")
    (out / "dut.svh").write_text(dut_instance(top))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
