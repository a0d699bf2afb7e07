# ============================================================================
# load.tcl  Corners, libraries and the stage database
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------------
# Database and wire estimates
# ----------------------------------------------------------------------------
read_db $::env(BUILD_DIR)/$stage_input

# The kit's per-layer values are nominal and serve both corners here. The
# extracted maximum and minimum RC come only with sign-off.
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Flow constraints
# ----------------------------------------------------------------------------
# The flow reads the func constraints with the test inputs left free, so
# that the shift paths are timed and get hold repair together with the
# functional ones.
if {[info exists stage_sdc]} {
  read_sdc $stage_sdc
  unset_case_analysis [get_ports {scan_en test_mode}]

  if {![info exists ::env(SE_SHIFT_PERIOD_NS)]} {
    # Sign-off holds scan_en and test_mode by case analysis in both modes, so
    # paths that start at them are never timed there. Free here, they would
    # hold the scan enable tree to the 8.51 ns core period instead.
    set_false_path -from [get_ports {scan_en test_mode}]
  } else {
    # test_mode is set before a test and held through it, and sign-off holds
    # it by case analysis in both modes, so its paths are never timed.
    set_false_path -from [get_ports test_mode]

    # Scan enable at the shift period
    # In shift, scan_en has 40% of the period against each clock's mean
    # arrival, with a minimum of 0, and is captured one shift period later.
    # The delays are set as there, and the maximum delay from the port
    # replaces the 8.51 ns of clk by the shift period. Hold is checked on
    # one edge, so it needs no exception.
    set shift_period $::env(SE_SHIFT_PERIOD_NS)
    set scan_enable_delay [expr {0.4 * $shift_period}]
    set scan_enable [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -max $scan_enable_delay $scan_enable
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 $scan_enable
    set_input_delay {*}[at_mean_arrival ring_clk] -max $scan_enable_delay -add_delay $scan_enable
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 -add_delay $scan_enable
    set_max_delay $shift_period -from $scan_enable
  }
}
