# ============================================================================
# moura_pse_eco1.toml  Sign-off configuration of ECO 1 (release 1.1)
# ============================================================================
include = ["signoff/moura_pse.limits.toml", "signoff/moura_pse.common.toml",
           "signoff/moura_pse.power.toml", "signoff/moura_pse_eco1.except.toml"]
name    = "moura_pse-eco1"

# The released netlist is the reference, so equivalence covers the scan
# chains as well as the functional logic.
[files]
synth = "build/moura_pse/views/moura_pse.v"
odb   = "build/moura_pse_eco1/final.odb"
gds   = "build/moura_pse_eco1/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/moura_pse.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moura_pse_eco1.shift.sdc"]

# ============================================================================
# Scan in the released netlist
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "the released netlist holds the mux-D flops and chains; scan_out is tied low in the RTL"

# ============================================================================
# Release 1.0 kept
# ============================================================================
[frozen]
start  = "build/moura_pse/final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the scan enable's repeater chains are replaced by its buffer tree, and nothing else changes"

# ============================================================================
# Committed hand-off views
# ============================================================================
[[rebuilt]]
committed = "views/moura_pse_1v1.lef"
built     = "build/moura_pse_eco1/views/moura_pse.lef"

[[rebuilt]]
committed = "views/moura_pse_1v1_func_slow.lib"
built     = "build/moura_pse_eco1/views/moura_pse_func_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_1v1_func_typ.lib"
built     = "build/moura_pse_eco1/views/moura_pse_func_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_1v1_func_fast.lib"
built     = "build/moura_pse_eco1/views/moura_pse_func_fast.lib"

[[rebuilt]]
committed = "views/moura_pse_1v1_shift_slow.lib"
built     = "build/moura_pse_eco1/views/moura_pse_shift_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_1v1_shift_typ.lib"
built     = "build/moura_pse_eco1/views/moura_pse_shift_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_1v1_shift_fast.lib"
built     = "build/moura_pse_eco1/views/moura_pse_shift_fast.lib"
