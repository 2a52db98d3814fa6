#!/usr/bin/env python3
import random
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: netlist.py CELL_LEF MASTERS COPIES OUT_V")
lef_path, masters, copies, out_path = sys.argv[1], [name.strip() for name in sys.argv[2].split(",")], int(sys.argv[3]), sys.argv[4]

# pins of every master in the library
lef = open(lef_path).read()
pins = {}
for macro in re.finditer(r"MACRO (\S+)\n(.*?)END \1\n", lef, re.S):
    found = re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", macro.group(2))
    pins[macro.group(1)] = [(pin, direction) for pin, direction in found if pin not in ("VDD", "VSS")]

suffix = re.search(r"MACRO \S+?(_ASAP7_75t_\w+)\n", lef).group(1)
cells = []
for master in masters:
    if master + suffix not in pins:
        sys.exit(f"no master {master}{suffix} in {lef_path}")
    cells += [master + suffix] * copies

# shuffled cells, each input driven by one of the twelve cells before it, so the
# placer packs them as densely as logic of its own
random.seed(1)
random.shuffle(cells)
lines = ["module pin_access ();"]
lines += [f"  wire n{index};" for index in range(len(cells))]
for index, master in enumerate(cells):
    connections = []
    for pin, direction in pins[master]:
        net = index if direction == "OUTPUT" else (index - random.randint(1, 12)) % len(cells)
        connections.append(f".{pin}(n{net})")
    lines.append(f"  {master} u{index} ({', '.join(connections)});")
lines.append("endmodule")
open(out_path, "w").write("\n".join(lines) + "\n")
