# ============================================================================
# moura_pse_125.toml  Sign-off configuration of the 125 MHz speed grade
# ============================================================================
# The grade includes signoff/moura_pse_125.limits.toml and not
# signoff/moura_pse.limits.toml: the grade's limits are complete in
# themselves, and the two files disagree on the core period (8.0 against
# 8.51 ns). The lock check compares the limits files, not which of them a
# configuration includes, so it is stated here.
include = ["signoff/moura_pse_125.limits.toml", "signoff/moura_pse.common.toml"]
name    = "moura_pse-125"

[files]
synth = "build/moura_pse_125/1_synth.v"
odb   = "build/moura_pse_125/final.odb"
gds   = "build/moura_pse_125/final.gds"

# ============================================================================
# Power
# ============================================================================
# The workload runs clk at the grade's period. The bench takes it as a
# plusarg and defaults to release 1.2's 8.51 ns.
[power]
workload = "test=workload +period_ns=8.0"
mode     = "func"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/moura_pse_125.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moura_pse_1v2.shift.sdc"]

# ============================================================================
# Scan added in the layout
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D flops and chain stitching are added after synthesis; scan_out is tied low in the RTL"

# ============================================================================
# Release 1.2 kept at the chip
# ============================================================================
[frozen]
start  = "build/moura_pse_1v2/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for release 1.2: the chip takes it in release 1.2's place"

# ============================================================================
# Committed hand-off views
# ============================================================================
[[rebuilt]]
committed = "views/moura_pse_125.lef"
built     = "build/moura_pse_125/views/moura_pse.lef"

[[rebuilt]]
committed = "views/moura_pse_125_func_slow.lib"
built     = "build/moura_pse_125/views/moura_pse_func_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_125_func_typ.lib"
built     = "build/moura_pse_125/views/moura_pse_func_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_125_func_fast.lib"
built     = "build/moura_pse_125/views/moura_pse_func_fast.lib"

[[rebuilt]]
committed = "views/moura_pse_125_shift_slow.lib"
built     = "build/moura_pse_125/views/moura_pse_shift_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_125_shift_typ.lib"
built     = "build/moura_pse_125/views/moura_pse_shift_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_125_shift_fast.lib"
built     = "build/moura_pse_125/views/moura_pse_shift_fast.lib"
