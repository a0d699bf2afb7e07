# ============================================================================
# clock_tree.py  Clock tree built from the sinks for power
# ============================================================================
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import env, env_float, fail, um

from openroad import Design, Tech

output_database, report_file = sys.argv[1:3]
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"set stage_input {env('CTS_INPUT')}.odb")
tcl(f"set stage_sdc {env('SDC_FLOW')}")
tcl(f"source {env('FLOW_DIR')}/load.tcl")
tcl(f"set_thread_count {env('NUM_THREADS')}")
tcl(f"set_routing_layers -signal {env('MIN_ROUTING_LAYER')}-{env('MAX_ROUTING_LAYER')} "
    f"-clock {env('CTS_MIN_LAYER')}-{env('MAX_ROUTING_LAYER')}")
tcl(f"set_dont_use {{{env('DONT_USE_CELLS')}}}")

block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
report = []


def note(line):
    print(line, flush=True)
    report.append(line)


def master(name):
    cell = db.findMaster(name)
    if cell is None:
        fail(f"no cell {name}")
    return cell


def cell_list(name):
    return [master(cell) for cell in env(name).split()]


def center(inst):
    box = inst.getBBox()
    return (box.xCenter(), box.yCenter())


def is_gate(inst):
    return inst.getMaster().findMTerm("GCLK") is not None


def is_register(inst):
    found = inst.getMaster().findMTerm("CLK")
    return found is not None and not is_gate(inst) and not inst.getMaster().isBlock()


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
LEAF_SIZE = int(env("CLOCK_TREE_LEAF_SIZE"))
LEAF_SPAN = um(env("CLOCK_TREE_LEAF_SPAN_UM"), dbu)
TRUNK_FANOUT = int(env("CLOCK_TREE_TRUNK_FANOUT"))
TRUNK_SPAN = um(env("CLOCK_TREE_TRUNK_SPAN_UM"), dbu)
LOCAL_FANOUT = int(env("CLOCK_TREE_LOCAL_FANOUT"))
LEAF_CELLS = cell_list("CLOCK_TREE_LEAF_CELLS")
TRUNK_CELLS = cell_list("CLOCK_TREE_TRUNK_CELLS")
LOCAL_CELLS = cell_list("CLOCK_TREE_LOCAL_CELLS")
HTREE_CELLS = cell_list("CLOCK_TREE_HTREE_CELLS")
STANDIN_CELLS = cell_list("CLOCK_TREE_STANDIN_CELLS")
SRAM_CELL = master(env("CTS_SRAM_BUF"))
HTREE_LEVELS = dict((item.split(":")[0], int(item.split(":")[1]))
                    for item in env("CLOCK_TREE_HTREE_LEVELS").split())
SRAM_LEVELS_UP = int(env("CLOCK_TREE_SRAM_LEVELS_UP"))
LEAF_SLEW = env_float("CLOCK_TREE_LEAF_SLEW_NS")
TREE_SLEW = env_float("CLOCK_TREE_SLEW_NS")


# ----------------------------------------------------------------------------
# Placement clustering
# ----------------------------------------------------------------------------
# Recursive bisection along the longer side of the bounding box. A split
# hands each half a share of whole groups, so that groups come out full.
def span(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def bisect(items, position, size, limit):
    points = [position(item) for item in items]
    if len(items) <= size and (len(items) == 1 or span(points) <= limit):
        return [items]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda item: (position(item)[axis], position(item)[1 - axis]))
    groups = max(2, math.ceil(len(items) / size))
    first = round(len(items) * (groups // 2) / groups)
    first = min(max(first, 1), len(items) - 1)
    return bisect(ordered[:first], position, size, limit) + bisect(ordered[first:], position, size, limit)


def centroid(points):
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------
cells_by_role = {}
nets_made = []
count = [0]


def place(inst, point):
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    inst.setLocation(int(point[0] - width // 2), int(point[1] - height // 2))
    inst.setPlacementStatus("PLACED")


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists")
    net.setSigType("CLOCK")
    nets_made.append(net)
    return net


def buffer(role, clock, cell, point, loads):
    """A buffer at point driving the given input terminals; returns its input terminal."""
    count[0] += 1
    name = f"clock_tree_{clock}_{role}_{count[0]}"
    inst = odb.dbInst_create(block, cell, name)
    net = new_net(f"clock_net_{clock}_{role}_{count[0]}")
    place(inst, point)
    inst.findITerm("X").connect(net)
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(net)
    cells_by_role.setdefault(role, []).append(inst)
    return inst.findITerm("A")


def terminal_point(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else center(iterm.getInst())


# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM's clock pins are taken off the clock net and driven from a buffer
# of their own, hung some levels above the registers, because the SRAM
# inputs need the macro clocked ahead of the registers that drive them.
sram_buffers = []
for clock in HTREE_LEVELS:
    net = block.findBTerm(clock).getNet()
    macros = {}
    for iterm in list(net.getITerms()):
        if iterm.getInst().getMaster().isBlock():
            macros.setdefault(iterm.getInst().getName(), []).append(iterm)
    for name, pins in sorted(macros.items()):
        for iterm in pins:
            iterm.disconnect()
        box = pins[0].getBBox()
        sram_buffers.append((clock, name, pins, (box.xCenter(), box.yCenter())))

# ----------------------------------------------------------------------------
# Gated branches and ungated registers
# ----------------------------------------------------------------------------
# Below every gate, and below a stand-in buffer for the ungated registers,
# each branch is a trunk buffer over at most eight leaf buffers of at most
# eight registers. A gate whose registers need more leaves is cloned, so
# that every register sits the same number of cells below the root.
top_sinks = {clock: [] for clock in HTREE_LEVELS}
gates_cloned = 0
branches = 0
for clock in HTREE_LEVELS:
    net = block.findBTerm(clock).getNet()
    ungated = []
    gates = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if is_gate(inst) and iterm.getMTerm().getName() == "CLK":
            gates.append(inst)
        elif is_register(inst):
            ungated.append(iterm)
        else:
            fail(f"{clock} reaches {inst.getName()}/{iterm.getMTerm().getName()}, neither a register nor a gate")

    def branch(sinks, head_cell_for, name):
        leaves = bisect(sinks, terminal_point, LEAF_SIZE, LEAF_SPAN)
        leaf_pins = []
        for group in leaves:
            point = centroid([terminal_point(iterm) for iterm in group])
            leaf_pins.append(buffer("leaf", clock, LEAF_CELLS[0], point, group))
        trunks = bisect(leaf_pins, terminal_point, TRUNK_FANOUT, TRUNK_SPAN)
        heads = []
        for index, group in enumerate(trunks):
            point = centroid([terminal_point(iterm) for iterm in group])
            trunk_pin = buffer("trunk", clock, TRUNK_CELLS[0], point, group)
            heads.append(head_cell_for(index, point, trunk_pin))
        return heads

    for gate in gates:
        sinks = [iterm for iterm in gate.findITerm("GCLK").getNet().getITerms() if iterm.isInputSignal()]
        for iterm in sinks:
            if not is_register(iterm.getInst()):
                fail(f"gate {gate.getName()} drives {iterm.getInst().getName()}, which is no register")

        def gate_head(index, point, trunk_pin, gate=gate):
            global gates_cloned
            if index == 0:
                trunk_pin.disconnect()
                trunk_pin.connect(gate.findITerm("GCLK").getNet())
                place(gate, point)
                return gate.findITerm("CLK")
            clone = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_clone_{index}")
            for pin in ("GATE", "SCE"):
                clone.findITerm(pin).connect(gate.findITerm(pin).getNet())
            gated = new_net(f"{gate.findITerm('GCLK').getNet().getName()}_clone_{index}")
            clone.findITerm("GCLK").connect(gated)
            trunk_pin.disconnect()
            trunk_pin.connect(gated)
            place(clone, point)
            gates_cloned += 1
            return clone.findITerm("CLK")

        # The gate keeps its output net, which its first trunk buffer now
        # loads, and it moves beside that buffer, because its weak output
        # would otherwise drive a long wire.
        gclk = gate.findITerm("GCLK").getNet()
        heads = branch(sinks, gate_head, gate.getName())
        for iterm in list(gclk.getITerms()):
            if iterm.isInputSignal() and iterm.getInst().getName().startswith("clock_tree_") is False:
                fail(f"{iterm.getInst().getName()} left on {gclk.getName()}")
        top_sinks[clock] += heads
        branches += len(heads)

    if ungated:
        def standin_head(index, point, trunk_pin):
            return buffer("standin", clock, STANDIN_CELLS[0], point, [trunk_pin])
        heads = branch(ungated, standin_head, clock)
        top_sinks[clock] += heads
        branches += len(heads)

note(f"clock tree branches {branches}, gates cloned {gates_cloned}")

# ----------------------------------------------------------------------------
# Trunk over the core
# ----------------------------------------------------------------------------
# An H-tree of fixed depth splits the sinks' bounding box along its longer
# side at every level, with each buffer at the centre of its region, so that
# every tap is the same wire length from the root. The taps' sinks are
# grouped under local buffers.
def region_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


sram_by_clock = {}
for entry in sram_buffers:
    sram_by_clock.setdefault(entry[0], []).append(entry)

for clock, levels in HTREE_LEVELS.items():
    sinks = top_sinks[clock]
    srams = sram_by_clock.get(clock, [])
    if not sinks:
        fail(f"{clock} has no sinks")
    core = block.getCoreArea()
    if levels > 0:
        region = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    else:
        region = region_of([terminal_point(iterm) for iterm in sinks])

    def grow(region, level, sinks, srams):
        """Buffers of one region; returns the input terminal that drives it."""
        x0, y0, x1, y1 = region
        point = ((x0 + x1) // 2, (y0 + y1) // 2)
        if level == levels and not sinks:
            loads = []
        elif level == levels:
            groups = bisect(sinks, terminal_point, LOCAL_FANOUT, 2 * (x1 - x0 + y1 - y0))
            loads = [buffer("local", clock, LOCAL_CELLS[0], centroid([terminal_point(i) for i in group]), group)
                     for group in groups]
        else:
            if x1 - x0 >= y1 - y0:
                middle = (x0 + x1) // 2
                halves = [(x0, y0, middle, y1), (middle, y0, x1, y1)]
                side = lambda p: 0 if p[0] < middle else 1
            else:
                middle = (y0 + y1) // 2
                halves = [(x0, y0, x1, middle), (x0, middle, x1, y1)]
                side = lambda p: 0 if p[1] < middle else 1
            loads = []
            for index, half in enumerate(halves):
                inside = [iterm for iterm in sinks if side(terminal_point(iterm)) == index]
                inside_srams = [entry for entry in srams if side(entry[3]) == index and level < sram_level]
                if inside or inside_srams:
                    loads.append(grow(half, level + 1, inside, inside_srams))
        if level == sram_level:
            for entry in srams:
                if entry[1] in placed_srams:
                    continue
                placed_srams.add(entry[1])
                loads.append(buffer("sram", clock, SRAM_CELL, entry[3], entry[2]))
        if not loads:
            fail(f"empty region {region} at level {level} of {clock}")
        role = "root" if level == 0 else f"htree{level}" if level < levels else "tap"
        cells = HTREE_CELLS if level < levels else LOCAL_CELLS
        return buffer(role, clock, cells[0] if level else cells[-1], point, loads)

    placed_srams = set()
    sram_level = max(0, levels - SRAM_LEVELS_UP)
    root_pin = grow(region, 0, sinks, srams)
    port_net = block.findBTerm(clock).getNet()
    for iterm in list(port_net.getITerms()):
        if iterm.isInputSignal():
            fail(f"{iterm.getInst().getName()} is still on {clock}'s port net")
    root_pin.connect(port_net)
    missing = [entry[1] for entry in srams if entry[1] not in placed_srams]
    if missing:
        fail(f"SRAMs without a clock buffer: {missing}")

# Liberty holds every pin to a fanout of 8, clock nets included.
crowded = [(net.getName(), len([t for t in net.getITerms() if t.isInputSignal()])) for net in nets_made]
crowded = [item for item in crowded if item[1] > LEAF_SIZE]
if crowded:
    fail(f"{len(crowded)} tree nets over a fanout of {LEAF_SIZE}, such as {crowded[0]}")

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------
# Every buffer starts as the smallest cell of its level, and those whose
# loads see more than the level's slew at the slow corner are upsized.
sizes = {"leaf": LEAF_CELLS, "trunk": TRUNK_CELLS, "standin": STANDIN_CELLS, "local": LOCAL_CELLS,
         "tap": LOCAL_CELLS, "sram": [SRAM_CELL], "root": HTREE_CELLS[-1:]}


def worst_load_slew(inst):
    worst = 0.0
    for iterm in inst.findITerm("X").getNet().getITerms():
        if iterm.isInputSignal():
            name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            worst = max(worst, float(tcl(f"get_property [get_pins {{{name}}}] slew_max")))
    return worst


tcl("set_propagated_clock [all_clocks]")
for round_index in range(6):
    tcl("estimate_parasitics -placement")
    upsized = 0
    for role, insts in cells_by_role.items():
        cells = sizes.get(role, HTREE_CELLS)
        limit = LEAF_SLEW if role == "leaf" else TREE_SLEW
        for inst in insts:
            names = [cell.getName() for cell in cells]
            current = names.index(inst.getMaster().getName()) if inst.getMaster().getName() in names else -1
            if current < 0 or current + 1 >= len(cells):
                continue
            if worst_load_slew(inst) > limit:
                inst.swapMaster(cells[current + 1])
                upsized += 1
    note(f"sizing round {round_index + 1}: {upsized} buffers upsized")
    if not upsized:
        break

over = []
for role, insts in cells_by_role.items():
    limit = LEAF_SLEW if role == "leaf" else TREE_SLEW
    for inst in insts:
        slew = worst_load_slew(inst)
        if slew > limit:
            over.append((slew, inst.getName()))
for slew, name in sorted(over)[-10:]:
    note(f"over the slew target: {name} {slew:.3f} ns")

# ----------------------------------------------------------------------------
# Balancing by measured delay
# ----------------------------------------------------------------------------
# The structure gives every register the same number of cells, but not the
# same delay: the H-tree's halves carry unequal loads, and a gate, a stand-in
# and the trunk and leaf sizes differ in delay. With CLOCK_TREE_BALANCE_ROUNDS
# set, each round times the tree at the slow corner and, from the root down,
# compares the children of every tree cell by the mean clock arrival of the
# registers below them. A child more than the tolerance ahead of the
# children's register-weighted mean is downsized one step, and one more than
# the tolerance behind it is upsized one step, where its level has the cell
# and the slews of its own loads and of its driver's loads stay within the
# level's targets. A gate keeps its cell, and the trunk buffer below it is
# sized in its place.
BALANCE_ROUNDS = int(os.environ.get("CLOCK_TREE_BALANCE_ROUNDS", "0"))
if BALANCE_ROUNDS > 0:
    BALANCE_TOLERANCE = env_float("CLOCK_TREE_BALANCE_TOLERANCE_NS")
    role_of = {}
    for role, insts in cells_by_role.items():
        for inst in insts:
            role_of[inst.getName()] = role

    def children(inst):
        pin = inst.findITerm("GCLK") if is_gate(inst) else inst.findITerm("X")
        net = pin.getNet()
        return [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()] if net else []

    def slew_limit(inst):
        return LEAF_SLEW if role_of.get(inst.getName()) == "leaf" else TREE_SLEW

    def driver(inst):
        net = inst.findITerm("A").getNet() if not is_gate(inst) else inst.findITerm("CLK").getNet()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    def slews_within(inst):
        checks = [inst]
        parent = driver(inst)
        if parent is not None and not is_gate(parent):
            checks.append(parent)
        return all(worst_load_slew(cell) <= slew_limit(cell) for cell in checks if not is_gate(cell))

    # Only the clocks with an H-tree are balanced; the ring's tree is a
    # root over its locals.
    roots = {clock: block.findBTerm(clock).getNet() for clock, levels in HTREE_LEVELS.items() if levels > 0}
    for round_index in range(BALANCE_ROUNDS):
        tcl("estimate_parasitics -placement")
        arrivals = {}
        below = {}

        def registers_below(inst):
            """Sum and count of the register arrivals below a tree cell."""
            total, number = 0.0, 0
            for child in children(inst):
                if is_register(child):
                    name = child.getName()
                    if name not in arrivals:
                        arrivals[name] = float(tcl(f"get_property [get_pins {{{name}/CLK}}] arrival_max_rise"))
                    total += arrivals[name]
                    number += 1
                elif not child.getMaster().isBlock():
                    child_total, child_number = registers_below(child)
                    total += child_total
                    number += child_number
            below[inst.getName()] = (total, number)
            return total, number

        tops = []
        for clock, net in roots.items():
            for iterm in net.getITerms():
                if iterm.isInputSignal() and iterm.getInst().getName().startswith("clock_tree_"):
                    tops.append(iterm.getInst())
        for top in tops:
            registers_below(top)
        means = [total / number for total, number in below.values() if number]
        spread_before = max(arrivals.values()) - min(arrivals.values())

        changed = 0
        queue = list(tops)
        while queue:
            parent = queue.pop(0)
            kids = [kid for kid in children(parent)
                    if not is_register(kid) and not kid.getMaster().isBlock() and below.get(kid.getName(), (0, 0))[1]]
            queue.extend(kids)
            if len(kids) < 2:
                continue
            total = sum(below[kid.getName()][0] for kid in kids)
            number = sum(below[kid.getName()][1] for kid in kids)
            target = total / number
            for child in kids:
                mean = below[child.getName()][0] / below[child.getName()][1]
                # A gate is moved by the trunk buffer below it
                kid = child
                if is_gate(child):
                    trunk = [cell for cell in children(child) if not is_register(cell)]
                    if len(trunk) != 1:
                        continue
                    kid = trunk[0]
                cells = sizes.get(role_of.get(kid.getName()), HTREE_CELLS)
                names = [cell.getName() for cell in cells]
                current = kid.getMaster().getName()
                if current not in names:
                    continue
                index = names.index(current)
                if mean < target - BALANCE_TOLERANCE and index > 0:
                    step = index - 1
                elif mean > target + BALANCE_TOLERANCE and index + 1 < len(cells):
                    step = index + 1
                else:
                    continue
                kid.swapMaster(cells[step])
                if slews_within(kid):
                    changed += 1
                else:
                    kid.swapMaster(cells[index])
        note(f"balance round {round_index + 1}: register arrival {min(arrivals.values()):.3f} to "
             f"{max(arrivals.values()):.3f} ns (spread {spread_before:.3f}), {changed} cells resized")
        if not changed:
            break

    tcl("estimate_parasitics -placement")
    final = [float(tcl(f"get_property [get_pins {{{name}/CLK}}] arrival_max_rise")) for name in arrivals]
    note(f"balanced register arrival {min(final):.3f} to {max(final):.3f} ns (spread {max(final) - min(final):.3f})")

# ----------------------------------------------------------------------------
# Summary and legalization
# ----------------------------------------------------------------------------
for role in sorted(cells_by_role):
    mix = {}
    for inst in cells_by_role[role]:
        mix[inst.getMaster().getName()] = mix.get(inst.getMaster().getName(), 0) + 1
    text = ", ".join(f"{cell} {number}" for cell, number in sorted(mix.items()))
    note(f"clock tree {role:8s} {len(cells_by_role[role]):5d}   {text}")
note(f"clock tree buffers {sum(len(insts) for insts in cells_by_role.values())}")

tcl("detailed_placement")
tcl("check_placement -verbose")
tcl("estimate_parasitics -placement")
tcl("global_connect")
with open(report_file, "w") as handle:
    handle.write("\n".join(report) + "\n")
tcl(f"write_db {output_database}")
