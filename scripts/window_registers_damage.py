# ============================================================================
# window_registers_damage.py  Copy of a database with a window gate renamed
# ============================================================================
# Usage: window_registers_damage.py DATABASE DAMAGED_DATABASE GATE NEW_NAME
# The window block's register sets are found by the names of their clock
# gates. Renamed out of its pattern, a gate's registers belong to no set,
# which the window-advance loop and path class reports must refuse.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flow_common import fail, load_design

database, damaged_database, gate, new_name = sys.argv[1:5]
design, _ = load_design(odb_file=database)
block = design.getBlock()
inst = block.findInst(gate)
if inst is None:
    fail(f"no cell {gate}")
inst.rename(new_name)
print(f"renamed {gate} to {new_name}")
design.evalTclString(f"write_db {damaged_database}")
