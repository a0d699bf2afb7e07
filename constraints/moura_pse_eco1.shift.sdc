# ============================================================================
# moura_pse_eco1.shift.sdc  Shift and capture at 20 MHz, scan_en timed
# ============================================================================
set mode        shift
set clk_period  50.0
set ring_period 50.0
source [file join [file dirname [info script]] moura_pse.common.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en changes between shift and capture in every pattern, so it is left
# free here, unlike in the common constraints. Its budget against clk (40%
# of the shift period) comes from the common constraints.
unset_case_analysis [get_ports scan_en]

# The same budget against ring_clk, so that the ring's scan flops get setup
# and hold from their own clock rather than the crossing's bound.
set scan_enable_delay [expr {0.4 * $ring_period}]
set_input_delay {*}$ring -max $scan_enable_delay -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]
