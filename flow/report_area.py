# ============================================================================
# report_area.py  Standard-cell area growth from synthesis to layout
# ============================================================================
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import env, fail, is_buffer, load_design

database, netlist, report_file = sys.argv[1], sys.argv[2], sys.argv[3]
lines = [f"# Written by flow/report_area.py from {database} and {netlist}", ""]


def out(text=""):
    lines.append(text)


# Instance name prefixes of the tools' own cells, first match wins
NEW_CELL_CLASSES = [
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("place", "placement buffering"),
    ("fanout", "fanout and slew buffering"),
    ("wire", "fanout and slew buffering"),
    ("max_cap", "fanout and slew buffering"),
    ("max_length", "fanout and slew buffering"),
    ("load_slew", "fanout and slew buffering"),
    ("rebuffer", "timing repair"),
    ("split", "timing repair"),
    ("clone", "timing repair"),
    ("hold", "hold buffers"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("delaybuf", "clock tree"),
    ("clock_split", "clock tree"),
    ("sram_clock_buffer", "clock tree"),
    ("clock_tree_", "clock tree"),
    ("scan_enable_tree", "scan enable tree"),
]

CLASS_ORDER = [
    "synthesized, unchanged",
    "scan flop swap",
    "resized by repair",
    "removed by the flow",
    "port buffers",
    "placement buffering",
    "fanout and slew buffering",
    "timing repair",
    "hold buffers",
    "clock tree",
    "scan enable tree",
    "tie cells",
    "spare cells",
    "taps",
    "antenna diodes",
]


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
cell_line = re.compile(r"^\s+(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")
synthesized = {}
with open(netlist) as handle:
    for line in handle:
        match = cell_line.match(line)
        if match and match.group(1) != "module":
            synthesized[plain(match.group(2).lstrip("\\"))] = match.group(1)
if not synthesized:
    fail(f"no cell instances read from {netlist}")

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
design, tech = load_design(odb_file=database)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


masters = {}
for name in set(synthesized.values()):
    masters[name] = db.findMaster(name)
    if masters[name] is None:
        fail(f"synthesized cell {name} is not in the database's libraries")

twins = dict(pair.split(":") for pair in env("SCAN_FLOP_MAP").split())
tie_masters = {env("TIEHI_CELL").split()[0], env("TIELO_CELL").split()[0]}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
count = collections.Counter()
final_area = collections.Counter()
synth_area = collections.Counter()
by_master = collections.defaultdict(collections.Counter)
members = collections.defaultdict(list)
macro_area = fill_area = 0.0
macro_count = fill_count = 0
unclassified = []
seen = set()

for inst in block.getInsts():
    master = inst.getMaster()
    name = plain(inst.getName())
    kind = master.getType()
    if master.isBlock():
        macro_area += area(master)
        macro_count += 1
        seen.add(name)
        continue
    if kind == "CORE_SPACER":
        fill_area += area(master)
        fill_count += 1
        continue

    before = synthesized.get(name)
    if before is not None:
        seen.add(name)
    if name.startswith("spare_"):
        group = "spare cells"
    elif kind == "CORE_WELLTAP":
        group = "taps"
    elif kind == "CORE_ANTENNACELL":
        group = "antenna diodes"
    elif master.getName() in tie_masters:
        group = "tie cells"
    elif master.findMTerm("GCLK") is not None:
        group = "clock tree"
    elif before == master.getName():
        group = "synthesized, unchanged"
    elif before is not None and twins.get(before) == master.getName():
        group = "scan flop swap"
    elif before is not None:
        group = "resized by repair"
    else:
        group = next((label for prefix, label in NEW_CELL_CLASSES if name.startswith(prefix)), None)
        if group is None:
            unclassified.append(f"{name} ({master.getName()})")
            continue

    count[group] += 1
    final_area[group] += area(master)
    if before is not None:
        synth_area[group] += area(masters[before])
    by_master[group][master.getName()] += 1
    members[group].append(inst)

for name, cell in synthesized.items():
    if name not in seen:
        count["removed by the flow"] += 1
        synth_area["removed by the flow"] += area(masters[cell])
        by_master["removed by the flow"][cell] += 1

if unclassified:
    fail(f"{len(unclassified)} instances fit no class, first {unclassified[:5]}")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
synth_total = sum(area(masters[cell]) for cell in synthesized.values() if not masters[cell].isBlock())
final_total = sum(final_area.values())
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu

out(f"{'class':28s} {'cells':>7s} {'synth um2':>11s} {'final um2':>11s} {'growth um2':>11s} {'share':>7s}")
growth_total = 0.0
for group in CLASS_ORDER:
    growth = final_area[group] - synth_area[group]
    growth_total += growth
    share = growth / (final_total - synth_total) if final_total != synth_total else 0.0
    out(f"{group:28s} {count[group]:7d} {synth_area[group]:11.1f} {final_area[group]:11.1f} "
        f"{growth:+11.1f} {share:7.1%}")
cells_total = sum(count[group] for group in CLASS_ORDER if group != "removed by the flow")
out(f"{'total':28s} {cells_total:7d} {synth_total:11.1f} {final_total:11.1f} {growth_total:+11.1f}")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every instance sits in one class, so the classes must add up to the
# database's own total and the growth to the difference.
listed = cells_total + macro_count + fill_count
residue = growth_total - (final_total - synth_total)
out()
out(f"check instances  {listed} listed, {len(list(block.getInsts()))} in the database")
out(f"check growth     classes {growth_total:+.1f} um2, final less synthesized "
    f"{final_total - synth_total:+.1f} um2")
if listed != len(list(block.getInsts())) or abs(residue) > 0.01:
    fail("the classes do not add up to the database")

# ----------------------------------------------------------------------------
# Definitions of area
# ----------------------------------------------------------------------------
out()
out(f"standard cells without filler   {final_total:11.1f} um2  ({final_total / core_area:.2%} of the core)")
out(f"filler                          {fill_area:11.1f} um2  ({fill_count} cells)")
out(f"standard cells with filler      {final_total + fill_area:11.1f} um2")
out(f"macros                          {macro_area:11.1f} um2  ({macro_count} macros)")
out(f"cells and macros                {final_total + macro_area:11.1f} um2  "
    f"({(final_total + macro_area) / core_area:.2%} of the core)")
out(f"core                            {core_area:11.1f} um2")

# ----------------------------------------------------------------------------
# Breakdowns
# ----------------------------------------------------------------------------
out()
for group in ("clock tree", "tie cells", "placement buffering", "fanout and slew buffering",
              "timing repair", "hold buffers", "resized by repair", "removed by the flow"):
    cells = ", ".join(f"{cell} {number}" for cell, number in sorted(by_master[group].items()))
    out(f"masters {group}: {cells}")

# Clock tree by role, and the sinks of the buffers that drive flops
role_count = collections.Counter()
role_area = collections.Counter()
leaf_sinks = []
for inst in members["clock tree"]:
    master = inst.getMaster()
    role = re.match(r"[a-z]+(_split|_clock_buffer)?", plain(inst.getName())).group(0)
    if master.findMTerm("GCLK") is not None:
        role = "clock gate"
    role_count[role] += 1
    role_area[role] += area(master)
    output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
    net = output.getNet() if output is not None else None
    if role in ("clkbuf", "clock_split") and net is not None:
        flops = [term for term in net.getITerms() if term.isInputSignal() and term.getMTerm().getName() == "CLK"
                 and term.getInst().getMaster().findMTerm("GCLK") is None]
        if flops:
            leaf_sinks.append(len(flops))
out("clock tree by role: " + ", ".join(f"{role} {role_count[role]} ({role_area[role]:.1f} um2)"
                                       for role in sorted(role_count)))
if leaf_sinks:
    out(f"clock buffers driving flops: {len(leaf_sinks)}, {sum(leaf_sinks) / len(leaf_sinks):.2f} flops each "
        f"on average, {sum(1 for sinks in leaf_sinks if sinks <= 4)} with 4 or fewer")

# What each tie cell holds at a constant
tie_loads = collections.Counter()
for inst in members["tie cells"]:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isOutputSignal():
            continue
        for load in net.getITerms():
            if load.isInputSignal():
                kind = "macro pin" if load.getInst().getMaster().isBlock() else load.getMTerm().getName()
                tie_loads[kind] += 1
out("tie cell loads: " + ", ".join(f"{pin} {number}" for pin, number in tie_loads.most_common()))


# Where the placement and fanout buffers lead back to, through buffers, and
# how many buffers deep they sit
def root(inst):
    for depth in range(1, 1000):
        net = inst.findITerm("A").getNet()
        if net is None:
            return "unconnected", depth
        ports = [bterm.getName() for bterm in net.getBTerms()]
        driver = net.getFirstDriverInst()
        if ports or driver is None:
            return (ports[0] if ports else "undriven"), depth
        if not is_buffer(driver.getMaster()):
            return plain(driver.getName()), depth
        inst = driver
    fail(f"buffer {inst.getName()} is more than 1000 buffers deep")


roots = collections.Counter()
deepest = collections.Counter()
for group in ("placement buffering", "fanout and slew buffering"):
    for inst in members[group]:
        if is_buffer(inst.getMaster()):
            name, depth = root(inst)
            roots[name] += 1
            deepest[name] = max(deepest[name], depth)
out("placement and fanout buffers by the pin they repeat (deepest level): " + ", ".join(
    f"{name} {number} ({deepest[name]})" for name, number in roots.most_common(6)))

# Buffers that drive exactly one other buffer of the same class
chain_members = {group: {inst.getId() for inst in members[group]} for group in members}


def chained(group):
    number = 0
    for inst in members[group]:
        if not is_buffer(inst.getMaster()):
            continue
        output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
        net = output.getNet() if output is not None else None
        loads = [] if net is None else [term for term in net.getITerms() if term.isInputSignal()]
        if len(loads) == 1 and not net.getBTerms() and is_buffer(loads[0].getInst().getMaster()) \
                and loads[0].getInst().getId() in chain_members[group]:
            number += 1
    return number


out("buffers driving one buffer of their own class: " + ", ".join(
    f"{group} {chained(group)}" for group in ("placement buffering", "fanout and slew buffering",
                                              "timing repair", "hold buffers", "clock tree")))

with open(report_file, "w") as handle:
    handle.write("\n".join(line.rstrip() for line in lines) + "\n")
print("\n".join(lines))
