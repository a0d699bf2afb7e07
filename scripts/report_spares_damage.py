# ============================================================================
# report_spares_damage.py  Copy of a database with one spare cluster removed
# ============================================================================
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flow_common import fail, load_design

database, damaged_database, cluster = sys.argv[1:4]
design, _ = load_design(odb_file=database)
block = design.getBlock()

members = [inst for inst in block.getInsts() if inst.getName().startswith(cluster + "_")]
if not members:
    fail(f"no cells named {cluster}_*")
nets = {iterm.getNet().getName() for inst in members for iterm in inst.getITerms()
        if iterm.getNet() is not None and iterm.getSigType() != "POWER" and iterm.getSigType() != "GROUND"}
for inst in members:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
for name in nets:
    net = block.findNet(name)
    if net is not None and not net.getITerms() and not net.getBTerms():
        odb.dbNet.destroy(net)
print(f"removed {cluster}: {len(members)} cells")
design.evalTclString(f"write_db {damaged_database}")
