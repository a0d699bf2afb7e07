# ============================================================================
# moura_pse_125.func.sdc  125 MHz speed grade, functional mode
# ============================================================================
# The grade runs the core clock at 8.0 ns in place of 8.51 ns. The ring clock
# and every port budget keep release 1.2's values in ns (the chip's external
# delays do not shrink with the core period), so the common constraints
# serve unchanged.
set mode        func
set clk_period  8.0
set ring_period 50.0
source [file join [file dirname [info script]] moura_pse.common.sdc]
