# ============================================================================
# report_power_split.py  Workload power by group and by class
# ============================================================================
# Reads a sign-off run's per-instance power (power/instances.tsv) and its
# clock grouping (power/clocks.log), and the final database that the run
# signed off, for the clock tree's structure. Writes the split by group
# (clock, sequential, combinational, macro) and by class: tree buffers by
# cell and by level, delay buffers, clock loads, clock gates, registers,
# SRAMs, hold buffers, repair buffers, tie cells, scan enable tree and the
# logic of each unit. The classes add up to the run's total, or it fails.
#
#   openroad -python report_power_split.py FINAL_ODB SIGNOFF_OUT REPORT [TSV]
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import fail, load_design

odb_file, signoff_out, report_file = sys.argv[1:4]
tsv_file = sys.argv[4] if len(sys.argv) > 4 else None
power_dir = os.path.join(signoff_out, "power")
for name in ("instances.tsv", "clocks.log"):
    if not os.path.isfile(os.path.join(power_dir, name)):
        fail(f"no {name} in {power_dir}")

# ----------------------------------------------------------------------------
# Sign-off's figures
# ----------------------------------------------------------------------------
groups = {}
for line in open(os.path.join(power_dir, "clocks.log")):
    if line.startswith("GROUP "):
        _, group, name = line.rstrip("\n").split(" ", 2)
        groups[name] = group
if not groups:
    fail("clocks.log lists no GROUP lines")

power = {}
with open(os.path.join(power_dir, "instances.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                  float(row["leakage_w"]))
if not power:
    fail("instances.tsv lists no instances")

report_json = os.path.join(signoff_out, "report.json")
figures = {}
if os.path.isfile(report_json):
    import json
    figures = json.load(open(report_json)).get("figures", {})

# ----------------------------------------------------------------------------
# Clock tree structure
# ----------------------------------------------------------------------------
design, tech = load_design(odb_file=odb_file)
block = design.getBlock()


def is_gate(inst):
    return inst.getMaster().findMTerm("GCLK") is not None


def is_sink(inst):
    master = inst.getMaster()
    return master.isBlock() or master.findMTerm("CLK") is not None and not is_gate(inst)


# Level counts the cells from the port: the first buffer on the port's net is
# level 1, and a clock gate counts as a level of its own.
# Sign-off's table writes names without the escapes that the database keeps.
def plain(inst):
    return inst.getName().replace("\\", "")


level = {}
gated = {}
sinks_below = collections.Counter()
clock_of = {}
instance_of = {}
for port in ("clk", "ring_clk"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no connected clock port {port}")
    pending = [(bterm.getNet(), 0, False)]
    while pending:
        net, depth, behind_gate = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_sink(inst):
                continue
            if is_gate(inst) and iterm.getMTerm().getName() != "CLK":
                continue
            outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
            if plain(inst) in level:
                continue
            level[plain(inst)] = depth + 1
            gated[plain(inst)] = behind_gate
            clock_of[plain(inst)] = port
            instance_of[plain(inst)] = inst
            for output in outputs:
                pending.append((output.getNet(), depth + 1, behind_gate or is_gate(inst)))

# Registers each tree cell drives directly, for the leaf level
drives_sinks = {}
for name in level:
    inst = instance_of[name]
    count = 0
    for term in inst.getITerms():
        if term.isOutputSignal() and term.getNet():
            count += sum(1 for load in term.getNet().getITerms()
                         if load.isInputSignal() and is_sink(load.getInst()))
    drives_sinks[name] = count

# ----------------------------------------------------------------------------
# Units of the flat logic
# ----------------------------------------------------------------------------
# Synthesis flattens the logic, so a gate takes the unit of the nearest
# register or SRAM that its output reaches.
UNIT = re.compile(r"^(u_\w+|g_lane\[\d+\])")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else "top level"


logic_unit = {}
frontier = []
for inst in block.getInsts():
    if is_sink(inst):
        logic_unit[plain(inst)] = unit_of(plain(inst))
        frontier.append(inst)
while frontier:
    reached = []
    for inst in frontier:
        unit = logic_unit[plain(inst)]
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None or iterm.getMTerm().getName() == "CLK":
                continue
            for term in iterm.getNet().getITerms():
                driver = term.getInst()
                if term.isOutputSignal() and not is_sink(driver) and plain(driver) not in logic_unit:
                    logic_unit[plain(driver)] = unit
                    reached.append(driver)
    frontier = reached

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------


def classify(name, cell):
    if cell.startswith("RM_"):
        return "macro", "SRAMs"
    if re.match(r"^spare_", name):
        return groups.get(name, "combinational"), "spare cells"
    group = groups.get(name)
    if group == "clock":
        if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            return "clock", "clock gates"
        if name.startswith("delaybuf"):
            return "clock", "delay buffers"
        if name.startswith("clkload"):
            return "clock", "clock loads (tree builder's dummy inverters)"
        if name in level:
            return "clock", "tree buffers"
        return "clock", "other clock cells"
    if group == "sequential":
        return "sequential", "registers"
    if re.match(r"^hold\d+", name):
        return "combinational", "hold buffers"
    if name.startswith("scan_enable_tree") or name.startswith("scan_enable"):
        return "combinational", "scan enable tree"
    if cell.startswith("sg13g2_tie"):
        return "combinational", "tie cells"
    if re.match(r"^(place|rebuffer|split|wire|fanout|max_cap|max_length|eco|gate_clone)", name):
        return "combinational", "repair buffers"
    if cell.startswith("sg13g2_antenna") or cell.startswith("sg13g2_fill"):
        return "combinational", "antenna and filler cells"
    return "combinational", "logic: " + logic_unit.get(name, unit_of(name))


by_group = collections.defaultdict(lambda: [0, 0.0])
by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
tree_by_cell = collections.defaultdict(lambda: [0, 0.0])
tree_by_level = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
leaf_by_cell = collections.defaultdict(lambda: [0, 0.0, 0])
gated_split = collections.defaultdict(lambda: [0, 0.0])
register_units = collections.defaultdict(lambda: [0, 0.0])
total = 0.0
for name, (cell, internal, switching, leakage) in power.items():
    group, kind = classify(name, cell)
    value = internal + switching + leakage
    total += value
    by_group[group][0] += 1
    by_group[group][1] += value
    entry = by_class[(group, kind)]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    if kind == "registers":
        register_units[unit_of(name)][0] += 1
        register_units[unit_of(name)][1] += value
    if group == "clock" and name in level:
        tree_by_cell[cell][0] += 1
        tree_by_cell[cell][1] += value
        row = tree_by_level[(clock_of[name], level[name])]
        row[0] += 1
        row[1] += value
        row[2][cell] += 1
        side = "behind a clock gate" if gated[name] else "ahead of the clock gates"
        gated_split[side][0] += 1
        gated_split[side][1] += value
        if drives_sinks[name] and not cell.startswith("sg13g2_slgcp"):
            leaf = leaf_by_cell[cell]
            leaf[0] += 1
            leaf[1] += value
            leaf[2] += drives_sinks[name]

mw = 1e3
lines = []
out = lines.append
out(f"power split of {odb_file}")
out(f"from {power_dir}/instances.tsv, {len(power)} instances")
if "power_mw" in figures:
    out(f"sign-off figures: power_mw {figures['power_mw']:.3f}, clock_power_mw "
        f"{figures.get('clock_power_mw', float('nan')):.3f}")
out(f"sum of the instances: {total * mw:.3f} mW")
out("")
out("by group                                     instances        mW   share")
for group in ("clock", "sequential", "macro", "combinational"):
    count, value = by_group[group]
    out(f"  {group:40s} {count:10d} {value * mw:9.3f} {100 * value / total:6.1f}%")
out("")
out("by class                                               instances   internal  switching    leakage      total")
classes = sorted(by_class.items(), key=lambda item: (("clock", "sequential", "macro", "combinational")
                                                     .index(item[0][0]), -sum(item[1][1:])))
check = 0.0
for (group, kind), (count, internal, switching, leakage) in classes:
    value = internal + switching + leakage
    check += value
    out(f"  {group:13s} {kind:40s} {count:8d} {internal * mw:10.3f} {switching * mw:10.3f} "
        f"{leakage * mw:10.4f} {value * mw:10.3f}")
out(f"  {'all':54s} {len(power):8d} {'':10s} {'':10s} {'':10s} {check * mw:10.3f}")
out("")
out("clock network cells by cell              cells        mW")
for cell, (count, value) in sorted(tree_by_cell.items()):
    out(f"  {cell:36s} {count:7d} {value * mw:9.3f}")
out("")
out("clock network cells by clock and level (level 1 is on the port's net; gates count as a level)")
for (port, depth), (count, value, cells) in sorted(tree_by_level.items()):
    mix = ", ".join(f"{cell.replace('sg13g2_', '')} {n}" for cell, n in sorted(cells.items()))
    out(f"  {port:8s} level {depth:2d} {count:6d} cells {value * mw:8.3f} mW   {mix}")
out("")
out("tree cells ahead of and behind the clock gates")
for side, (count, value) in sorted(gated_split.items()):
    out(f"  {side:36s} {count:7d} {value * mw:9.3f} mW")
out("")
out("leaf cells (tree cells that drive registers or SRAMs)   cells        mW  registers per leaf")
for cell, (count, value, sinks) in sorted(leaf_by_cell.items()):
    out(f"  {cell:52s} {count:6d} {value * mw:9.3f} {sinks / count:8.2f}")
out("")
out("registers by unit                 registers        mW")
for unit, (count, value) in sorted(register_units.items(), key=lambda item: -item[1][1]):
    out(f"  {unit:30s} {count:9d} {value * mw:9.3f}")

if abs(check - total) > 1e-9 or (figures.get("power_mw") and abs(total * mw - figures["power_mw"]) > 0.01):
    out(f"FAIL the classes add up to {check * mw:.3f} mW against the run's {figures.get('power_mw')}")
    status = 1
else:
    out(f"PASS the classes account for the whole {total * mw:.3f} mW")
    status = 0
with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
if tsv_file:
    with open(tsv_file, "w") as handle:
        handle.write("instance\tcell\tgroup\tclass\tlevel\ttotal_w\n")
        for name, (cell, internal, switching, leakage) in sorted(power.items()):
            group, kind = classify(name, cell)
            handle.write(f"{name}\t{cell}\t{group}\t{kind}\t{level.get(name, '')}\t"
                         f"{internal + switching + leakage:.6g}\n")
print("\n".join(lines))
sys.exit(status)
