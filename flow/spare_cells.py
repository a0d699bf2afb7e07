# ============================================================================
# spare_cells.py  Spare cell clusters spread over the core
# ============================================================================
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import env, env_float, fail, load_design, um
from keepouts import Keepouts

start_database, spare_database, report_file = sys.argv[1:4]
design, tech = load_design(odb_file=start_database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl = design.evalTclString
report = []


def note(line):
    print(line, flush=True)
    report.append(line)


def master(name):
    cell = tech.getDB().findMaster(name)
    if cell is None:
        fail(f"no cell {name}")
    return cell


tcl(f"set_thread_count {env('NUM_THREADS')}")

prefix = env("SPARE_PREFIX")
if any(inst.getName().startswith(prefix + "_") for inst in block.getInsts()):
    fail(f"the database already holds cells named {prefix}_*")

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
mix = []
for item in env("SPARE_MIX").split():
    name, count = item.split(":")
    mix += [master(name)] * int(count)
tie_cell = master(env("TIELO_CELL").split()[0])
fanout = int(env("TIE_MAX_FANOUT"))
input_count = sum(1 for cell in mix for mterm in cell.getMTerms()
                  if mterm.getSigType() in ("SIGNAL", "CLOCK") and mterm.getIoType() == "INPUT")
tie_count = -(-input_count // fanout)

# The ties stand in the middle of the cluster, so that each tie net is a few
# sites long.
cells = mix[:len(mix) // 2] + [tie_cell] * tie_count + mix[len(mix) // 2:]
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()
cluster_rows = int(env("SPARE_CLUSTER_ROWS"))
row_target = sum(cell.getWidth() for cell in cells) / cluster_rows
layout = [[]]
for cell in cells:
    if sum(placed.getWidth() for placed in layout[-1]) >= row_target and len(layout) < cluster_rows:
        layout.append([])
    layout[-1].append(cell)
cluster_width = max(sum(cell.getWidth() for cell in row) for row in layout)
cluster_height = len(layout) * row_height
note(f"cluster: {len(mix)} gates and {tie_count} x {tie_cell.getName()} for {input_count} inputs, "
     f"{cluster_width / dbu:.2f} x {cluster_height / dbu:.2f} um")

# ----------------------------------------------------------------------------
# Keep-out areas
# ----------------------------------------------------------------------------
core = block.getCoreArea()
keepouts = Keepouts(block)


def clear_location(x, y):
    location = keepouts.clear_location(x, y, cluster_width, cluster_height)
    if location is None:
        fail(f"no free place for a spare cluster near ({x / dbu:.1f}, {y / dbu:.1f}) um")
    return location


# ----------------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------------
# Clusters stand at the centres of a grid of equal cells over the core. A
# grid point on a macro or its halo is moved to the nearest free place.
core_width = core.xMax() - core.xMin()
core_height = core.yMax() - core.yMin()
columns = math.ceil(core_width / um(env_float("SPARE_PITCH_X_UM"), dbu))
rows = math.ceil(core_height / um(env_float("SPARE_PITCH_Y_UM"), dbu))
pitch_x = core_width / columns
pitch_y = core_height / rows
note(f"grid: {columns} x {rows} clusters at {pitch_x / dbu:.1f} x {pitch_y / dbu:.1f} um")

sites = []
for row in range(rows):
    for column in range(columns):
        x = round(core.xMin() + (column + 0.5) * pitch_x)
        y = round(core.yMin() + (row + 0.5) * pitch_y)
        sites.append(clear_location(x, y))
sites = list(dict.fromkeys(sites))

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# The reach is taken from every standard cell's centre to the nearest
# cluster's centre. The grid keeps a margin for the legalizer, and a cell
# left outside it gets a cluster of its own.
reach = um(env_float("SPARE_REACH_UM"), dbu)
margin = um(env_float("SPARE_MARGIN_UM"), dbu)
logic = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    logic.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))


def cluster_center(site):
    return (site[0] + cluster_width // 2, site[1] + cluster_height // 2)


def nearest(point, centers):
    return min(math.hypot(point[0] - x, point[1] - y) for x, y in centers)


grid_count = len(sites)
centers = [cluster_center(site) for site in sites]
while True:
    gaps = [(nearest(point, centers), point) for point in logic]
    worst, point = max(gaps)
    if worst <= reach - margin:
        break
    site = clear_location(*point)
    sites.append(site)
    centers.append(cluster_center(site))
note(f"clusters: {grid_count} on the grid, {len(sites) - grid_count} added for uncovered cells, "
     f"farthest cell {worst / dbu:.1f} um from a cluster centre (target {(reach - margin) / dbu:.0f} um)")

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every input is tied low, so the flop is held in reset and its clock is no
# clock sink. The gates and their ties are dont_touch. The flop is left
# free, because a dont_touch flop stops the tree builder (ODB-0370).
rows_by_y = {row.getBBox().yMin(): row for row in block.getRows()}
spare_cells = 0
spare_ties = 0
spare_area = 0
held = []
for number, (left, bottom) in enumerate(sorted(sites, key=lambda site: (site[0], site[1]))):
    tag = f"{prefix}_{number:03d}"
    inputs = []
    ties = []
    gates = 0
    for level, row_cells in enumerate(layout):
        y = bottom + level * row_height
        row = rows_by_y.get(y)
        orient = row.getOrient() if row is not None else "R0"
        x = left
        for cell in row_cells:
            short = cell.getName().replace("sg13g2_", "")
            if cell == tie_cell:
                inst = odb.dbInst.create(block, cell, f"{tag}_tie_{len(ties)}")
                ties.append(inst)
            else:
                inst = odb.dbInst.create(block, cell, f"{tag}_{short}_{gates}")
                gates += 1
                inputs += [iterm for iterm in inst.getITerms()
                           if iterm.getSigType() in ("SIGNAL", "CLOCK") and iterm.getIoType() == "INPUT"]
                spare_cells += 1
                spare_area += cell.getWidth() * cell.getHeight()
                if cell.findMTerm("CLK") is None:
                    held.append(inst)
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            x += cell.getWidth()
    for index, tie in enumerate(ties):
        net = odb.dbNet.create(block, f"{tag}_tie_net_{index}")
        [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()][0].connect(net)
        for iterm in inputs[index * fanout:(index + 1) * fanout]:
            iterm.connect(net)
        held.append(tie)
        spare_ties += 1
        spare_area += tie_cell.getWidth() * tie_cell.getHeight()
tcl("global_connect")

# The database refuses a new connection to a dont_touch cell (ODB-0369), so
# it is set once the cells are wired and supplied. An ECO that takes a spare
# clears it first. The tie nets stay free, because a dont_touch net refuses
# every disconnection (ODB-0372), the free flop's too.
for inst in held:
    inst.setDoNotTouch(True)

note(f"spare cells: {spare_cells} gates and flops, {spare_ties} ties, {spare_area / dbu / dbu:.1f} um2")
tcl(f"write_db {spare_database}")
with open(report_file, "w") as handle:
    handle.write("\n".join(report) + "\n")
