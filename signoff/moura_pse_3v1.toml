# ============================================================================
# moura_pse_3v1.toml  Sign-off configuration of release 3.1
# ============================================================================
# Release 3.1 is release 3.0's flow, outline and limits on release 2.1's
# sources with the staging-slot repair. It includes
# signoff/moura_pse_3v0.limits.toml and no other limits file, as release 3.0
# does. The lock check compares the limits files, not which of them a
# configuration includes, so it is stated here.
include = ["signoff/moura_pse_3v0.limits.toml", "signoff/moura_pse.shared.toml"]
name    = "moura_pse-3v1"
design  = "design_3v1.json"

[files]
synth = "build/moura_pse_3v1/1_synth.v"
odb   = "build/moura_pse_3v1/final.odb"
gds   = "build/moura_pse_3v1/final.gds"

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
# Ports and pin order of releases 2.0 and 2.1
# ============================================================================
# Release 2.0's pins are placed by the floorplan and never move after it, so
# the grade's floorplan database stands for releases 2.0 and 2.1. make
# signoff builds it first.
[frozen]
start  = "build/moura_pse_125/2_floorplan.odb"
keep   = ["ports", "pin_order"]
reason = "release 3.1 keeps release 2.1's ports, each on the same edge in the same order, in release 3.0's outline"

# ============================================================================
# Committed hand-off views
# ============================================================================
[[rebuilt]]
committed = "views/moura_pse_3v1.lef"
built     = "build/moura_pse_3v1/views/moura_pse.lef"

[[rebuilt]]
committed = "views/moura_pse_3v1_func_slow.lib"
built     = "build/moura_pse_3v1/views/moura_pse_func_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_3v1_func_typ.lib"
built     = "build/moura_pse_3v1/views/moura_pse_func_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_3v1_func_fast.lib"
built     = "build/moura_pse_3v1/views/moura_pse_func_fast.lib"

[[rebuilt]]
committed = "views/moura_pse_3v1_shift_slow.lib"
built     = "build/moura_pse_3v1/views/moura_pse_shift_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_3v1_shift_typ.lib"
built     = "build/moura_pse_3v1/views/moura_pse_shift_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_3v1_shift_fast.lib"
built     = "build/moura_pse_3v1/views/moura_pse_shift_fast.lib"
