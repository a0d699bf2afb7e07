# ============================================================================
# moura_pse_eco2.toml  Sign-off configuration of release 2.1 (ECO 2)
# ============================================================================
# Release 2.1 is the 125 MHz grade with the right-edge range error, built
# as a metal-only ECO on release 2.0's final database. It includes
# signoff/moura_pse_125.limits.toml and not signoff/moura_pse.limits.toml:
# it is held to every bar of release 2.0, whose limits are complete in
# themselves and differ from release 1.0's on the core period. The lock
# check compares the limits files, not which of them a configuration
# includes, so it is stated here.
include = ["signoff/moura_pse_125.limits.toml", "signoff/moura_pse.shared.toml"]
name    = "moura_pse-eco2"
design  = "design_eco2.json"

[files]
synth = "build/moura_pse_eco2/1_synth.v"
odb   = "build/moura_pse_eco2/final.odb"
gds   = "build/moura_pse_eco2/final.gds"

# ============================================================================
# Power
# ============================================================================
# The workload runs clk at the grade's period.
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
# Release 2.0 kept at the chip
# ============================================================================
[frozen]
start  = "build/moura_pse_125/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "release 2.1 is a metal-only change of release 2.0 that keeps its base masks"

# ============================================================================
# Committed hand-off views
# ============================================================================
[[rebuilt]]
committed = "views/moura_pse_2v1.lef"
built     = "build/moura_pse_eco2/views/moura_pse.lef"

[[rebuilt]]
committed = "views/moura_pse_2v1_func_slow.lib"
built     = "build/moura_pse_eco2/views/moura_pse_func_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_2v1_func_typ.lib"
built     = "build/moura_pse_eco2/views/moura_pse_func_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_2v1_func_fast.lib"
built     = "build/moura_pse_eco2/views/moura_pse_func_fast.lib"

[[rebuilt]]
committed = "views/moura_pse_2v1_shift_slow.lib"
built     = "build/moura_pse_eco2/views/moura_pse_shift_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_2v1_shift_typ.lib"
built     = "build/moura_pse_eco2/views/moura_pse_shift_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_2v1_shift_fast.lib"
built     = "build/moura_pse_eco2/views/moura_pse_shift_fast.lib"
