"""Copy a flat Verilog netlist with one output port of the top made an inner wire.

Usage: remove_output_port.py NETLIST PORT OUT

The port leaves the module's port list and its output declaration becomes a wire, so that the cells that
drive it stay as they are. Exits 1 unless the port appears exactly once in each.
"""
import re
import sys

netlist, port, out = sys.argv[1:4]
text = open(netlist).read()

header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
if header is None:
    sys.exit(f"remove_output_port: no module header in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
if names.count(port) != 1:
    sys.exit(f"remove_output_port: {port} is {names.count(port)} times in the port list of {netlist}")
names.remove(port)
new_header = header.group(0).replace(header.group(1), ",\n    ".join(names))

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
found = declaration.findall(text)
if len(found) != 1:
    sys.exit(f"remove_output_port: {len(found)} output declarations of {port} in {netlist}")

text = text[:header.start()] + new_header + text[header.end():]
text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text)
with open(out, "w") as fh:
    fh.write(text)
