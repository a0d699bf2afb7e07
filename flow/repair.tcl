# ============================================================================
# repair.tcl  Electrical and timing repair at both corners
# ============================================================================
set stage_input $::env(REPAIR_INPUT).odb
set stage_sdc $::env(SDC_FLOW)
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports and electrical limits
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Hold waits for the clock tree. On ideal clocks it buffered the SRAM inputs
# for their slow-corner hold of 0.74 to 1.02 ns, which the tree stage then
# covers by clocking each SRAM ahead of the registers that drive it.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Legalizing can move a buffer out of a chain that setup repair strung on
# unlegalized positions, so setup is repaired once more on legal ones.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $::env(BUILD_DIR)/5_repair.odb.tmp
