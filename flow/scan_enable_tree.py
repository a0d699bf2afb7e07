# ============================================================================
# scan_enable_tree.py  Scan enable buffer tree on the placed design
# ============================================================================
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import env, env_float, fail, is_buffer, load_design, um

placed_database, tree_database, report_file = sys.argv[1:4]
design, tech = load_design(odb_file=placed_database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl = design.evalTclString
report = []


def note(line):
    print(line, flush=True)
    report.append(line)


def center(iterm):
    box = iterm.getBBox()
    return (box.xCenter(), box.yCenter())


def master(name):
    cell = tech.getDB().findMaster(name)
    if cell is None:
        fail(f"no cell {name}")
    return cell


def terminal(inst, io_type):
    terms = [iterm for iterm in inst.getITerms()
             if iterm.getSigType() == "SIGNAL" and iterm.getIoType() == io_type]
    if len(terms) != 1:
        fail(f"{inst.getName()} has {len(terms)} {io_type.lower()} signal pins")
    return terms[0]


# ----------------------------------------------------------------------------
# Placement repeaters
# ----------------------------------------------------------------------------
# Timing-driven global placement and the repair stage buffer the port's
# fanout with chains of small buffers. Every buffer reached from the port is
# one of them, so they are removed whole and their loads collected.
port = block.findBTerm(env("SCAN_ENABLE"))
if port is None or port.getNet() is None:
    fail(f"no connected port {env('SCAN_ENABLE')}")
port_net = port.getNet()

loads = []
repeaters = []
repeater_nets = []
depth = 0
pending = [(port_net, 0)]
while pending:
    net, level = pending.pop()
    depth = max(depth, level)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst.getMaster()):
            repeaters.append(inst)
            output_net = terminal(inst, "OUTPUT").getNet()
            repeater_nets.append(output_net)
            pending.append((output_net, level + 1))
        else:
            loads.append(iterm)

if not loads:
    fail("scan_en reaches no load")
load_kinds = sorted({f"{i.getInst().getMaster().getName()}/{i.getMTerm().getName()}" for i in loads})
note(f"placement repeaters: {len(repeaters)} buffers, depth {depth}, "
     f"{len(loads)} loads ({', '.join(load_kinds)})")

sinks = [(center(iterm), iterm) for iterm in loads]
for iterm in loads:
    iterm.disconnect()
for inst in repeaters:
    odb.dbInst.destroy(inst)
for net in repeater_nets:
    odb.dbNet.destroy(net)
for iterm in list(port_net.getITerms()):
    iterm.disconnect()


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# The sinks of a level are split in two along the longer side of their
# bounding box until each group fits the level's fanout. The counts of the
# halves follow the number of groups on each side, so that no group of the
# level has more than the fanout.
def split(points, groups, fanout):
    if groups == 1:
        return [points]
    xs = [point[0][0] for point in points]
    ys = [point[0][1] for point in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points = sorted(points, key=lambda point: (point[0][axis], point[0][1 - axis]))
    first_groups = groups // 2
    count = round(len(points) * first_groups / groups)
    count = min(first_groups * fanout, max(len(points) - (groups - first_groups) * fanout, count))
    return split(points[:count], first_groups, fanout) + \
        split(points[count:], groups - first_groups, fanout)


def half_perimeter(locations):
    xs = [x for x, _ in locations]
    ys = [y for _, y in locations]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


levels = []
for item in env("SE_TREE_LEVELS").split():
    cell, fanout, wire = item.split(":")
    levels.append((master(cell), int(fanout), float(wire)))

# Levels are added until the root can drive what is left. The new cells are
# placed at their groups' centroids and legalized by the next stages.
root_cell = master(env("SE_ROOT_CELL"))
root_fanout = int(env("SE_ROOT_FANOUT"))
new_cells = []
for number, (cell, fanout, wire_limit) in enumerate(levels, start=1):
    if len(sinks) <= root_fanout:
        break
    groups = -(-len(sinks) // fanout)

    # With every group full, a group at the edge of a region can take sinks
    # from both sides of a bank or channel. Such a group, over the level's
    # wire limit, is split in two in place, which adds one driver.
    clusters = []
    for group in split(sinks, groups, fanout):
        pending_groups = [group]
        while pending_groups:
            group = pending_groups.pop(0)
            x = sum(point[0][0] for point in group) // len(group)
            y = sum(point[0][1] for point in group) // len(group)
            if len(group) > 1 and half_perimeter([(x, y)] + [point[0] for point in group]) > wire_limit:
                pending_groups = split(group, 2, fanout) + pending_groups
            else:
                clusters.append(group)
    if len(clusters) > groups:
        note(f"level {number}: {len(clusters) - groups} groups over {wire_limit:.0f} um split in two")

    drivers = []
    wires = []
    for index, group in enumerate(clusters):
        x = sum(point[0][0] for point in group) // len(group)
        y = sum(point[0][1] for point in group) // len(group)
        inst = odb.dbInst.create(block, cell, f"scan_enable_tree_{number}_{index}")
        inst.setLocation(x - cell.getWidth() // 2, y - cell.getHeight() // 2)
        inst.setPlacementStatus("PLACED")
        net = odb.dbNet.create(block, f"scan_enable_net_{number}_{index}")
        terminal(inst, "OUTPUT").connect(net)
        for _, iterm in group:
            iterm.connect(net)
        new_cells.append(inst)
        drivers.append(((x, y), terminal(inst, "INPUT")))
        wires.append(half_perimeter([(x, y)] + [point[0] for point in group]))
    longest = max(wires)
    note(f"level {number}: {len(drivers)} x {cell.getName()}, fanout up to {fanout}, "
         f"net half-perimeter mean {sum(wires) / len(wires):.0f} um, longest {longest:.0f} um "
         f"(limit {wire_limit:.0f})")
    if longest > wire_limit:
        fail(f"level {number} has a net of {longest:.0f} um, over its {wire_limit:.0f} um")
    sinks = drivers

if len(sinks) > root_fanout:
    fail(f"the levels in SE_TREE_LEVELS leave {len(sinks)} drivers to the root")

# The root drives the tree from beside the port, so that the port's own
# net is short.
root = odb.dbInst.create(block, root_cell, "scan_enable_tree_root")
port_box = port.getBBox()
core = block.getCoreArea()
inset = um(env_float("SE_ROOT_INSET_UM"), dbu)
root_x = min(max(port_box.xCenter(), core.xMin() + inset), core.xMax() - inset - root_cell.getWidth())
root_y = min(max(port_box.yCenter(), core.yMin()), core.yMax() - root_cell.getHeight())
root.setLocation(root_x, root_y)
root.setPlacementStatus("PLACED")
root_net = odb.dbNet.create(block, "scan_enable_net_root")
terminal(root, "OUTPUT").connect(root_net)
for _, iterm in sinks:
    iterm.connect(root_net)
terminal(root, "INPUT").connect(port_net)
new_cells.append(root)
root_wire = half_perimeter([(root_x, root_y)] + [point[0] for point in sinks])
root_limit = env_float("SE_ROOT_WIRE_UM")
note(f"root: {root_cell.getName()} at ({root_x / dbu:.1f}, {root_y / dbu:.1f}) um, driving {len(sinks)}, "
     f"net half-perimeter {root_wire:.0f} um (limit {root_limit:.0f})")
if root_wire > root_limit:
    fail(f"the root's net is {root_wire:.0f} um, over its {root_limit:.0f} um")

# The tree's nets are left without dont_touch. Repair finds no fanout, slew
# or timing violation on them, and a dont_touch net refuses the antenna
# diodes of the route stages (ODB-0373).
note(f"new cells: {len(new_cells)}, removed: {len(repeaters)}")

tcl("global_connect")
tcl(f"write_db {tree_database}")
with open(report_file, "w") as handle:
    handle.write("\n".join(report) + "\n")
