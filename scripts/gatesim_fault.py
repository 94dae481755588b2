#!/usr/bin/env python3
"""Copies an IHP netlist with the output of the cell that drives one net inverted."""

import re
import sys

# Each cell and its complement, with their output pins
COMPLEMENT = {
    "sg13g2_and2_1": ("sg13g2_nand2_1", "X", "Y"),
    "sg13g2_and3_1": ("sg13g2_nand3_1", "X", "Y"),
    "sg13g2_and4_1": ("sg13g2_nand4_1", "X", "Y"),
    "sg13g2_or2_1": ("sg13g2_nor2_1", "X", "Y"),
    "sg13g2_or3_1": ("sg13g2_nor3_1", "X", "Y"),
    "sg13g2_or4_1": ("sg13g2_nor4_1", "X", "Y"),
    "sg13g2_xor2_1": ("sg13g2_xnor2_1", "X", "Y"),
    "sg13g2_buf_1": ("sg13g2_inv_1", "X", "Y"),
}
for cell, (other, pin, other_pin) in list(COMPLEMENT.items()):
    COMPLEMENT[other] = (cell, other_pin, pin)

netlist, module, net, output = sys.argv[1:5]
text = open(netlist).read()

# The module is uniquified as \NAME$PATH, or keeps its name
found = re.search(r"^module \\?%s[$ (].*?^endmodule" % re.escape(module), text, re.M | re.S)
if not found:
    sys.exit(f"no module {module} in {netlist}")
body = found.group(0)

drivers = []
for instance in re.finditer(r"^  (sg13g2_\w+) (\S+) +\((.*?)\);", body, re.M | re.S):
    cell, name, pins = instance.groups()
    if cell not in COMPLEMENT:
        continue
    pin = COMPLEMENT[cell][1]
    if re.search(r"\.%s\(\\?%s ?\)" % (pin, re.escape(net)), pins):
        drivers.append(instance)
if len(drivers) != 1:
    sys.exit(f"{len(drivers)} invertible cells drive {net} in {module}")

instance = drivers[0]
cell, name, pins = instance.groups()
other, pin, other_pin = COMPLEMENT[cell]
changed = f"  {other} {name} ({pins.replace('.%s(' % pin, '.%s(' % other_pin)});"
body = body[:instance.start()] + changed + body[instance.end():]
open(output, "w").write(text[:found.start()] + body + text[found.end():])
print(f"{module}: {name} {cell} -> {other}, output {net} inverted")
