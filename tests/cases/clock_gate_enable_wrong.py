#!/usr/bin/env python3
# Clock gate with a wrong enable

import re
import sys

usage = "usage: clock_gate_enable_wrong.py moved|inverted NETLIST OUTPUT [GATE [OTHER_GATE]]"
if len(sys.argv) < 4 or sys.argv[1] not in ("moved", "inverted"):
    sys.exit(usage)
variant, source, output = sys.argv[1:4]
gate = sys.argv[4] if len(sys.argv) > 4 else "u_front.u_control.row_offset_gate_0"
other_gate = sys.argv[5] if len(sys.argv) > 5 else "u_front.u_control.row_offset_gate_1"
gate_cell = "sg13g2_slgcp_1"
inverter_cells = ("sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16")

with open(source) as channel:
    text = channel.read()

# Read every cell with its pins
instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def bare(name):
    return name.strip().lstrip("\\")


cells = {}
for match in instance_pattern.finditer(text):
    pins = {pin: bare(net) for pin, net in pin_pattern.findall(match.group(3))}
    cells[bare(match.group(2))] = (match.group(1), pins, match.span(3))
print(f"gate case: read {len(cells)} cells from {source}")


def find_gate(name):
    if name not in cells or cells[name][0] != gate_cell:
        sys.exit(f"gate case: FAIL, no clock gate {name} in {source}")
    return cells[name]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


# Find the gate and its enable
_, pins, span = find_gate(gate)
enable = pins["GATE"]
print(f"gate case: {gate} is enabled by {enable}")

# Move the enable to another word's, or invert it
added = ""
declared = ""
if variant == "moved":
    wrong = find_gate(other_gate)[1]["GATE"]
    if wrong == enable:
        sys.exit(f"gate case: FAIL, {other_gate} shares the enable {enable}")
    print(f"gate case: moved to {wrong}, the enable of {other_gate}")
else:
    wrong = None
    for name, (cell, cell_pins, _) in cells.items():
        if cell in inverter_cells and cell_pins.get("Y") == enable:
            wrong = cell_pins["A"]
            print(f"gate case: inverted to {wrong}, the input of the inverter {name} that drives the enable")
            break
        if cell in inverter_cells and cell_pins.get("A") == enable:
            wrong = cell_pins["Y"]
            print(f"gate case: inverted to {wrong}, the output of the inverter {name} on the enable")
            break
    if wrong is None:
        wrong = f"{gate}_enable_inverted"
        declared = f" wire {escaped(wrong)};\n"
        added = (f" sg13g2_inv_1 {escaped(gate + '_inverter')} (.A({escaped(enable)}),\n"
                 f"    .Y({escaped(wrong)}));\n")
        print(f"gate case: inverted through an added inverter onto {wrong}")

# Rewrite the gate's GATE pin, declare any added net ahead of the first wire, and add its inverter at the end
start, end = span
pins_text = re.sub(r"\.GATE\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".GATE({escaped(wrong)})", text[start:end], count=1)
text = text[:start] + pins_text + text[end:]
if added:
    last = text.rindex("endmodule")
    text = text[:last] + added + text[last:]
    first_wire = re.search(r"^\s*wire\s", text, re.M).start()
    text = text[:first_wire] + declared + text[first_wire:]
with open(output, "w") as channel:
    channel.write(text)
print(f"gate case: wrote {output}")
