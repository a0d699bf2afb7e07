# ============================================================================
# compare_masks_damage.py  Moves one Activ shape of one cell instance
# ============================================================================
# Run as: klayout -b -r scripts/compare_masks_damage.py -rd gds=IN.gds -rd damaged=OUT.gds
import sys

import pya

# SG13G2 manufacturing grid
GRID_UM = 0.005
ACTIV = pya.LayerInfo(1, 0)

layout = pya.Layout()
layout.read(gds)  # noqa: F821 (given by -rd)
top = layout.top_cell()
activ = layout.find_layer(ACTIV)
if activ is None:
    print(f"[ERROR FLOW] {gds} has no Activ layer")  # noqa: F821
    sys.exit(1)

# ----------------------------------------------------------------------------
# Instance nearest the die centre
# ----------------------------------------------------------------------------
centre = top.bbox().center()
chosen = None
for instance in top.each_inst():
    if instance.cell.shapes(activ).is_empty():
        continue
    distance = instance.bbox().center().distance(centre)
    if chosen is None or distance < chosen[0]:
        chosen = (distance, instance)
if chosen is None:
    print("[ERROR FLOW] no cell instance in the top cell draws Activ")
    sys.exit(1)
instance = chosen[1]
original = instance.cell

# ----------------------------------------------------------------------------
# Variant of its cell with one Activ shape moved
# ----------------------------------------------------------------------------
# The instance gets a copy of its cell, so every other placement of that
# cell keeps the original layout.
variant = layout.create_cell(original.name + "_activ_moved")
variant.copy_shapes(original)
variant.copy_instances(original)
step = int(round(GRID_UM / layout.dbu))
shape = next(iter(variant.shapes(activ).each()))
before = shape.dbbox()
shape.transform(pya.Trans(step, 0))
instance.cell_index = variant.cell_index()

options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(damaged, options)  # noqa: F821 (given by -rd)
print(f"moved Activ shape {before} of {original.name} at {instance.dbbox().center()} "
      f"by {GRID_UM} um in x, written to {damaged}")  # noqa: F821
