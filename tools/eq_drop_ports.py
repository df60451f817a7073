"""Copies a gate netlist from stdin to stdout with the named ports of its first module turned into wires."""

import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("no module header in the netlist")
ports = [port.strip() for port in header[1].split(",")]
missing = [name for name in names if name not in ports]
if missing:
    sys.exit(f"ports not in the netlist: {' '.join(missing)}")
kept = ", ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]
for name in names:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{name}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"no output declaration of {name}")
sys.stdout.write(text)
