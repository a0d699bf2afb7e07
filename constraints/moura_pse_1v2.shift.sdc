# ============================================================================
# moura_pse_1v2.shift.sdc  Release 1.2 shift and capture at 20 MHz
# ============================================================================
set mode        shift
set clk_period  50.0
set ring_period 50.0
source [file join [file dirname [info script]] moura_pse.common.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en changes between shift and capture in every pattern, so its case
# value is removed. Its 40% budget against clk comes from the common
# constraints.
unset_case_analysis [get_ports scan_en]

# The same budget against ring_clk gives the ring's scan flops and clock
# gates setup and hold from their own clock.
set scan_enable_delay [expr {0.4 * $ring_period}]
set_input_delay {*}$ring -max $scan_enable_delay -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]

# With a delay against both clocks, every SE pin also starts a path from the
# other clock, which the configuration crossing's maximum delay and hold
# false path then cover. That adds each SE pin twice to the excepted
# endpoints: 20,598 in release 1.1 against 6,540 in release 1.0, with 7,029
# SE pins, and 20,908 in release 1.2, whose 7,180 include the cloned clock
# gates. The pins are still timed for setup and hold against their own
# clock, and the crossing's 50 ns bound is looser than the 30 ns that their
# own budget leaves.
