# ============================================================================
# eco1_scan_enable.py  Scan enable buffer tree on the released database
# ============================================================================
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import env, env_float, fail, is_buffer, load_design, um

start_database, tree_database, report_file = sys.argv[1:4]
design, tech = load_design(odb_file=start_database)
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


# The Python shell takes no thread count from the command line.
tcl(f"set_thread_count {env('NUM_THREADS')}")

# ----------------------------------------------------------------------------
# Router state
# ----------------------------------------------------------------------------
# The global router gets the layers and adjustments of the flow's own route,
# so that the new nets are planned on the same capacities.
tcl(f"set_routing_layers -signal {env('MIN_ROUTING_LAYER')}-{env('MAX_ROUTING_LAYER')} "
    f"-clock {env('CTS_MIN_LAYER')}-{env('MAX_ROUTING_LAYER')}")
adjustments = env("GRT_LAYER_ADJUSTMENTS").split()
for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")

tcl("remove_fillers")
tcl("global_route -start_incremental")

# ----------------------------------------------------------------------------
# Released repeater chains
# ----------------------------------------------------------------------------
# Every buffer reached from the port is part of the placement's repeater
# chains. Their loads are collected and the chains removed whole.
port = block.findBTerm(env("SCAN_ENABLE"))
if port is None or port.getNet() is None:
    fail(f"no connected port {env('SCAN_ENABLE')}")
port_net = port.getNet()

loads = []
chain_buffers = []
chain_nets = []
pending = [port_net]
while pending:
    net = pending.pop()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst.getMaster()):
            chain_buffers.append(inst)
            output_net = terminal(inst, "OUTPUT").getNet()
            chain_nets.append(output_net)
            pending.append(output_net)
        else:
            loads.append(iterm)

if not loads:
    fail("scan_en reaches no load")
load_kinds = sorted({f"{i.getInst().getMaster().getName()}/{i.getMTerm().getName()}" for i in loads})
note(f"released chains: {len(chain_buffers)} buffers, {len(loads)} loads ({', '.join(load_kinds)})")

# The removed buffers are written out for the frozen check's exceptions.
with open(os.path.join(os.path.dirname(report_file), "eco1_removed.txt"), "w") as handle:
    for inst in sorted(chain_buffers, key=lambda inst: inst.getName()):
        handle.write(inst.getName() + "\n")

sinks = [(center(iterm), iterm) for iterm in loads]
for iterm in loads:
    iterm.disconnect()
for inst in chain_buffers:
    odb.dbInst.destroy(inst)
for net in chain_nets:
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

# Levels are added until the root can drive what is left.
root_cell = master(env("SE_ROOT_CELL"))
root_fanout = int(env("SE_ROOT_FANOUT"))
new_cells = []
for number, (cell, fanout, wire_limit) in enumerate(levels, start=1):
    if len(sinks) <= root_fanout:
        break
    groups = -(-len(sinks) // fanout)
    drivers = []
    wires = []
    for index, group in enumerate(split(sinks, groups, fanout)):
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
tcl("global_connect")

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every released cell is locked while the new ones are legalized, and gets
# its own status back afterwards.
new_names = {inst.getName() for inst in new_cells}
intended = {inst.getName(): inst.getLocation() for inst in new_cells}
held = []
for inst in block.getInsts():
    if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        held.append(inst)
tcl("detailed_placement")
for inst in held:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")

shifts = [abs(inst.getLocation()[0] - intended[inst.getName()][0]) +
          abs(inst.getLocation()[1] - intended[inst.getName()][1]) for inst in new_cells]
note(f"new cells: {len(new_cells)}, removed: {len(chain_buffers)}, legalization moved them "
     f"{sum(shifts) / len(shifts) / dbu:.1f} um on average, {max(shifts) / dbu:.1f} um at most")

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Only the port's net and the tree's own nets carry changed pins. The removed
# chains took their wires with them.
port_wire = port_net.getWire()
if port_wire is not None:
    odb.dbWire_destroy(port_wire)
tcl("global_route -end_incremental")
note(f"nets rerouted: {len(new_cells) + 1}")

route_args = f"-droute_end_iter {env('DRT_END_ITER')} -output_drc {env('REPORT_DIR')}/eco1_drc.rpt -verbose 1"
tcl(f"detailed_route {route_args}")
for round_number in range(int(env("DRT_ANTENNA_ROUNDS"))):
    if not int(tcl("check_antennas")):
        break
    tcl(f"repair_antennas {env('ANTENNA_CELL')} -ratio_margin {env('ANTENNA_MARGIN')}")
    tcl("check_placement -verbose")
    tcl(f"detailed_route {route_args}")
tcl(f"check_antennas -report_file {env('REPORT_DIR')}/eco1_antennas.txt")

violations = 0
drc_report = f"{env('REPORT_DIR')}/eco1_drc.rpt"
if os.path.exists(drc_report):
    violations = sum(1 for line in open(drc_report) if line.strip().startswith("violation type:"))
note(f"route violations {violations}")

tcl("global_connect")
tcl(f"write_db {tree_database}")
with open(report_file, "w") as handle:
    handle.write("\n".join(report) + "\n")
