# ============================================================================
# report_unit_places.py  Where each unit's standard cells lie
# ============================================================================
# Usage: openroad -python report_unit_places.py DATABASE REPORT
# Groups the placed standard cells by the first level of their hierarchical
# name (u_window, u_lane_3, u_fetch_ctrl, ...) and gives each group's cell
# count, area, centroid and the box that holds the middle 80% of its cells
# in x and in y, in um from the core's lower left corner. Spare, tie, fill
# and clock tree cells are counted under their own names.
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

database, report = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

groups = defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or not inst.isPlaced():
        continue
    name = inst.getName()
    if "." in name:
        unit = name.split(".")[0]
    elif name.startswith("clock_"):
        unit = "(clock tree)"
    else:
        unit = "(top level)"
    box = inst.getBBox()
    groups[unit].append(((box.xMin() + box.xMax()) / 2 - core.xMin(), (box.yMin() + box.yMax()) / 2 - core.yMin(),
                         master.getWidth() * master.getHeight()))

if not groups:
    print("[ERROR FLOW] no placed standard cells")
    sys.exit(1)


def middle(values):
    values = sorted(values)
    low = values[int(0.1 * (len(values) - 1))]
    high = values[int(0.9 * (len(values) - 1))]
    return low / dbu, high / dbu


lines = [f"units of {database}, um from the core's lower left corner "
         f"({core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um core)",
         f"{'unit':24s} {'cells':>6s} {'area um2':>10s} {'centre x':>9s} {'centre y':>9s}  "
         f"{'middle 80% in x':>17s}  {'middle 80% in y':>15s}"]
for unit, cells in sorted(groups.items(), key=lambda item: -len(item[1])):
    area = sum(cell[2] for cell in cells) / dbu / dbu
    cx = sum(cell[0] for cell in cells) / len(cells) / dbu
    cy = sum(cell[1] for cell in cells) / len(cells) / dbu
    x0, x1 = middle([cell[0] for cell in cells])
    y0, y1 = middle([cell[1] for cell in cells])
    lines.append(f"{unit:24s} {len(cells):6d} {area:10.0f} {cx:9.1f} {cy:9.1f}  {x0:7.1f} - {x1:7.1f}  "
                 f"{y0:6.1f} - {y1:6.1f}")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
