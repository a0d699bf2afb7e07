#!/usr/bin/env python3
# ============================================================================
# eco2_target.py  What synthesis added for ECO 2
# ============================================================================
# Usage: eco2_target.py RELEASE_2_0_NETLIST RELEASE_2_1_NETLIST REGISTER REPORT
import collections
import re
import sys

OUTPUTS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK")


def fail(message):
    print(f"FAIL eco2 target: {message}")
    sys.exit(1)


def parse(path):
    text = open(path).read()
    cells = {}
    driver = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                driver[net] = name
    if not cells:
        fail(f"no cells read from {path}")
    return cells, driver


def is_state(master):
    return "dfr" in master or "dll" in master or "lgcp" in master or master.startswith("RM_")


def cone(cells, driver, net):
    inside = set()
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        name = driver.get(current)
        if name is None or is_state(cells[name][0]) or "tie" in cells[name][0]:
            leaves.add(current)
            continue
        inside.add(name)
        stack += [net for pin, net in cells[name][1].items() if pin not in OUTPUTS]
    return inside, leaves


if len(sys.argv) != 5:
    fail("usage: eco2_target.py RELEASE_2_0_NETLIST RELEASE_2_1_NETLIST REGISTER REPORT")
old_path, new_path, register, report_path = sys.argv[1:5]
lines = []


def note(line=""):
    print(line)
    lines.append(line)


old_cells, old_driver = parse(old_path)
new_cells, new_driver = parse(new_path)

# ----------------------------------------------------------------------------
# Registers and clock sinks
# ----------------------------------------------------------------------------
# The change must need logic only: the same registers, clock gates and SRAMs.
old_state = {name for name, (master, _) in old_cells.items() if is_state(master)}
new_state = {name for name, (master, _) in new_cells.items() if is_state(master)}
note(f"registers, clock gates and SRAMs: release 2.0 {len(old_state)}, release 2.1 {len(new_state)}")
added = sorted(new_state - old_state)
removed = sorted(old_state - new_state)
note(f"added {len(added)}: {' '.join(added[:10]) or 'none'}")
note(f"removed {len(removed)}: {' '.join(removed[:10]) or 'none'}")
note(f"cells: release 2.0 {len(old_cells)}, release 2.1 {len(new_cells)}")

# ----------------------------------------------------------------------------
# Cone of the register's D input
# ----------------------------------------------------------------------------
for label, cells in (("2.0", old_cells), ("2.1", new_cells)):
    if register not in cells or "D" not in cells[register][1]:
        fail(f"no register {register} with a D pin in release {label}")
old_net = old_cells[register][1]["D"]
new_net = new_cells[register][1]["D"]
old_inside, old_leaves = cone(old_cells, old_driver, old_net)
new_inside, new_leaves = cone(new_cells, new_driver, new_net)
note()
note(f"cone of {register}/D: release 2.0 {len(old_inside)} cells on {len(old_leaves)} signals, "
     f"release 2.1 {len(new_inside)} cells on {len(new_leaves)} signals")
read_now = sorted(new_leaves - old_leaves)
note(f"signals read only in release 2.1 ({len(read_now)}): {' '.join(read_now)}")
note(f"signals no longer read ({len(old_leaves - new_leaves)}): {' '.join(sorted(old_leaves - new_leaves)) or 'none'}")

# Cells that the new signals reach inside the cone are the term
readers = collections.defaultdict(list)
output = {}
for name in new_inside:
    for pin, net in new_cells[name][1].items():
        if pin in OUTPUTS:
            output[name] = net
        else:
            readers[net].append(name)
term = set()
stack = list(read_now)
while stack:
    net = stack.pop()
    for name in readers.get(net, []):
        if name not in term:
            term.add(name)
            stack.append(output[name])
counts = collections.Counter(new_cells[name][0].replace("sg13g2_", "") for name in term)
note()
note(f"cells of the term in release 2.1's netlist: {len(term)} "
     f"({', '.join(f'{count} {master}' for master, count in sorted(counts.items()))})")
term_nets = {output[name] for name in term}
inputs = set()
for name in sorted(term):
    master, pins = new_cells[name]
    inputs |= {net for pin, net in pins.items() if pin not in OUTPUTS and net not in term_nets}
    note(f"  {name:<10} {master:<18} " + " ".join(f"{pin}={net}" for pin, net in pins.items()))

# Nets of release 2.0 that the term reads and drives, named by the register
# or port behind them, since gate and net names differ between the netlists
note()
note("the term reads, as nets of release 2.0:")
for net in sorted(inputs):
    if net in read_now or net in old_driver and is_state(old_cells[old_driver[net]][0]):
        note(f"  {net}  (register output in both netlists)")
    else:
        source = new_driver.get(net)
        inside, leaves = cone(new_cells, new_driver, net)
        note(f"  {net}  (release 2.1 gate {source}, a function of {' '.join(sorted(leaves))})")
note(f"the term drives {register}/D ({old_net} in release 2.0)")
if added or removed:
    fail("the change adds or removes a register, clock gate or SRAM")
if not read_now:
    fail(f"release 2.1 reads nothing new at {register}/D")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"PASS eco2 target: {len(term)} cells, no new register or clock sink")
