# ============================================================================
# eco2.mk  Settings of ECO 2, the right-edge range error (release 2.1)
# ============================================================================
ECO2_BUILD   := build/$(DESIGN_NAME)_eco2
ECO2_SOURCE  := $(ECO2_BUILD)/source
ECO2_DESIGN  := design_eco2.json
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_bench.patch

# The frozen sources that the patches apply to
ECO2_FROZEN  := $(sort $(shell find rtl tb model tests -type f ! -name '*.pyc' 2>/dev/null))

# ----------------------------------------------------------------------------
# Spare clusters and the nets of the change
# ----------------------------------------------------------------------------
# West and east lie beside the compared registers, south between them and
# the retire gate's enable, final beside range_error_set_reg. The choice is
# derived in the ECO's record.
export ECO2_CLUSTER_WEST  = spare_020
export ECO2_CLUSTER_EAST  = spare_023
export ECO2_CLUSTER_SOUTH = spare_022
export ECO2_CLUSTER_FINAL = spare_019
export ECO2_LOAD_GATE     = u_coord_gen.u_retire_gate.u_cell
export ECO2_TARGET        = range_error_set_reg
