# ============================================================================
# frozen_start.py  Ports and pins of a database under another top name
# ============================================================================
# Usage: openroad -python frozen_start.py DATABASE TECH_LEF CELL_LEF TOP DEF
# Writes a DEF of DATABASE's die, standard cells and signal ports, each port
# with its direction and pin shapes, as the block TOP. Sign-off's frozen
# check names the start's module after the design's top, so a derivative
# that keeps an earlier release's ports under a new top name is compared
# with this copy of them. The macros are left out, since the derivative's
# check reads only its own macros' views.
import sys

import odb

database, tech_lef, cell_lef, top, def_file = sys.argv[1:6]

source = odb.dbDatabase.create()
odb.read_db(source, database)
block = source.getChip().getBlock()

target = odb.dbDatabase.create()
odb.read_lef(target, tech_lef)
odb.read_lef(target, cell_lef)
chip = odb.dbChip_create(target, target.getTech())
copy = odb.dbBlock_create(chip, top)
copy.setDefUnits(block.getDefUnits())
die = block.getDieArea()
copy.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

cells = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    cell = odb.dbInst_create(copy, target.findMaster(inst.getMaster().getName()), inst.getName())
    cell.setOrient(inst.getOrient())
    cell.setLocation(*inst.getLocation())
    cell.setPlacementStatus(inst.getPlacementStatus())
    cells += 1

ports = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = odb.dbNet_create(copy, bterm.getName())
    port = odb.dbBTerm_create(net, bterm.getName())
    port.setIoType(bterm.getIoType())
    port.setSigType(bterm.getSigType())
    for bpin in bterm.getBPins():
        pin = odb.dbBPin_create(port)
        for box in bpin.getBoxes():
            layer = target.getTech().findLayer(box.getTechLayer().getName())
            odb.dbBox_create(pin, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        pin.setPlacementStatus(bpin.getPlacementStatus())
    ports += 1

odb.write_def(copy, def_file)
print(f"frozen start: {ports} ports and {cells} cells of {database} as {top} in {def_file}")
