# ============================================================================
# moura_pse_1v2.toml  Sign-off configuration of release 1.2
# ============================================================================
include = ["signoff/moura_pse.limits.toml", "signoff/moura_pse_1v2.limits.toml",
           "signoff/moura_pse.common.toml", "signoff/moura_pse.power.toml"]
name    = "moura_pse-1v2"

[files]
synth = "build/moura_pse_1v2/1_synth.v"
odb   = "build/moura_pse_1v2/final.odb"
gds   = "build/moura_pse_1v2/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/moura_pse.func.sdc"]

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
# Release 1.1 kept at the chip
# ============================================================================
[frozen]
start  = "build/moura_pse_eco1/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 1.1: the chip takes release 1.2 in its place"

# ============================================================================
# Committed hand-off views
# ============================================================================
[[rebuilt]]
committed = "views/moura_pse_1v2.lef"
built     = "build/moura_pse_1v2/views/moura_pse.lef"

[[rebuilt]]
committed = "views/moura_pse_1v2_func_slow.lib"
built     = "build/moura_pse_1v2/views/moura_pse_func_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_1v2_func_typ.lib"
built     = "build/moura_pse_1v2/views/moura_pse_func_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_1v2_func_fast.lib"
built     = "build/moura_pse_1v2/views/moura_pse_func_fast.lib"

[[rebuilt]]
committed = "views/moura_pse_1v2_shift_slow.lib"
built     = "build/moura_pse_1v2/views/moura_pse_shift_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_1v2_shift_typ.lib"
built     = "build/moura_pse_1v2/views/moura_pse_shift_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_1v2_shift_fast.lib"
built     = "build/moura_pse_1v2/views/moura_pse_shift_fast.lib"
