# ============================================================================
# moura_pse.toml  Sign-off configuration of release 1.0
# ============================================================================

include = ["signoff/moura_pse.limits.toml", "signoff/moura_pse.common.toml",
           "signoff/moura_pse.power.toml"]

[files]
synth = "build/moura_pse/1_synth.v"
odb   = "build/moura_pse/final.odb"
gds   = "build/moura_pse/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/moura_pse.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moura_pse.shift.sdc"]

# ============================================================================
# Scan added in the layout
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D flops and chain stitching are added after synthesis; scan_out is tied low in the RTL"

# ============================================================================
# Committed hand-off views
# ============================================================================
[[rebuilt]]
committed = "views/moura_pse.lef"
built     = "build/moura_pse/views/moura_pse.lef"

[[rebuilt]]
committed = "views/moura_pse_slow.lib"
built     = "build/moura_pse/views/moura_pse_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_typ.lib"
built     = "build/moura_pse/views/moura_pse_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_fast.lib"
built     = "build/moura_pse/views/moura_pse_fast.lib"
