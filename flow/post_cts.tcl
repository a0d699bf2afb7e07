# ============================================================================
# post_cts.tcl  Timing repair on the built clock tree
# ============================================================================
# The port budgets count from the mean clock arrival of the built tree, so
# the constraints are read afresh once the tree exists.
set ::clock_tree_built 1
set stage_input $::env(POST_CTS_INPUT).odb
set stage_sdc $::env(SDC_FLOW)
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Setup, then hold at both corners
# ----------------------------------------------------------------------------
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Both corners are loaded, so the slow-corner hold of the SRAM inputs is
# repaired together with the fast-corner hold of the registers.
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -allow_setup_violations
detailed_placement
estimate_parasitics -placement

# Hold buffers can lengthen a path that setup repair left close to zero.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_stage 6_cts
set reports $::env(REPORT_DIR)
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.txt
source $::env(FLOW_DIR)/report_timing.tcl

global_connect
write_db $::env(BUILD_DIR)/6_post_cts.odb.tmp
