# ============================================================================
# report_spares_used_damage.py  Copy of a database with two spares used
# ============================================================================
import math
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flow_common import env, fail, load_design

database, damaged_database, used_list, cluster = sys.argv[1:5]
# The database lives as long as its Tech object, so the Tech is kept in a
# name of its own for the whole script.
design, tech = load_design(odb_file=database)
block = design.getBlock()
prefix = env("SPARE_PREFIX") + "_"
tie_cells = {env("TIELO_CELL").split()[0], env("TIEHI_CELL").split()[0]}


def middle(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# ----------------------------------------------------------------------------
# Two inverters of the cluster
# ----------------------------------------------------------------------------
inverters = sorted((inst for inst in block.getInsts()
                    if inst.getName().startswith(cluster + "_") and inst.getMaster().getName() == "sg13g2_inv_1"),
                   key=lambda inst: inst.getName())
if len(inverters) < 2:
    fail(f"{cluster} holds {len(inverters)} sg13g2_inv_1, two are needed")
first, second = inverters[:2]
x, y = middle(first)

# ----------------------------------------------------------------------------
# Functional net
# ----------------------------------------------------------------------------
# The pair goes into the nearest plain signal net of the logic: one driver,
# two loads or more, no port, and no dont_touch cell or net on it.
best = None
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.isSpecial() or net.isDoNotTouch() or net.getBTerms():
        continue
    iterms = list(net.getITerms())
    drivers = [iterm for iterm in iterms if iterm.isOutputSignal()]
    loads = [iterm for iterm in iterms if iterm.isInputSignal()]
    if len(drivers) != 1 or len(loads) < 2 or len(drivers) + len(loads) != len(iterms):
        continue
    cells = [iterm.getInst() for iterm in iterms]
    if any(inst.isDoNotTouch() or inst.getName().startswith(prefix) for inst in cells):
        continue
    if drivers[0].getInst().getMaster().getName() in tie_cells:
        continue
    if any(iterm.getSigType() != "SIGNAL" for iterm in loads):
        continue
    load = loads[0]
    load_x, load_y = middle(load.getInst())
    gap = math.hypot(load_x - x, load_y - y)
    if best is None or gap < best[0]:
        best = (gap, net, load)
if best is None:
    fail(f"no functional net to take {first.getName()}")
gap, net, load = best


def input_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0]


def output_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# The two inverters in series take one load of the net, so its logic is
# kept. ODB refuses to connect a dont_touch cell (ODB-0369), so the hold is
# cleared for the change and set again after it.
for inst in (first, second):
    inst.setDoNotTouch(False)

middle_net = odb.dbNet.create(block, f"{cluster}_used_net_0")
load_net = odb.dbNet.create(block, f"{cluster}_used_net_1")
input_of(first).disconnect()
input_of(first).connect(net)
output_of(first).connect(middle_net)
input_of(second).disconnect()
input_of(second).connect(middle_net)
output_of(second).connect(load_net)
load.disconnect()
load.connect(load_net)

for inst in (first, second):
    inst.setDoNotTouch(True)

print(f"used {first.getName()} on {net.getName()} and {second.getName()} to "
      f"{load.getInst().getName()}/{load.getMTerm().getName()}, {gap / block.getDbUnitsPerMicron():.1f} um away")
design.evalTclString(f"write_db {damaged_database}")
with open(used_list, "w") as handle:
    handle.write(f"# spare gates used in {cluster}\n\n{first.getName()}\n{second.getName()}\n")
