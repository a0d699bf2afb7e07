# ============================================================================
# moura_pse_3v0.toml  Sign-off configuration of release 3.0
# ============================================================================
# Release 3.0 is release 2.1's function and netlist at 8.0 ns, built again
# in an outline derived from 65% starting utilization. It includes
# signoff/moura_pse_3v0.limits.toml and no other limits file: those limits
# are complete in themselves and hold every bar of releases 2.0 and 2.1 but
# the die area. The lock check compares the limits files, not which of them
# a configuration includes, so it is stated here. Release 3.0 is not a
# drop-in for release 2.1: its outline and pin positions change, so the
# frozen check keeps only the ports and their order on each edge.
include = ["signoff/moura_pse_3v0.limits.toml", "signoff/moura_pse.shared.toml"]
name    = "moura_pse-3v0"
design  = "design_eco2.json"

[files]
synth = "build/moura_pse_3v0/1_synth.v"
odb   = "build/moura_pse_3v0/final.odb"
gds   = "build/moura_pse_3v0/final.gds"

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
# Release 2.1 keeps release 2.0's ports and pins (its own frozen check), so
# release 2.0's final database stands for both. It is built earlier than
# release 2.1's in make signoff.
[frozen]
start  = "build/moura_pse_125/final.odb"
keep   = ["ports", "pin_order"]
reason = "release 3.0 keeps release 2.1's ports, each on the same edge in the same order; the outline and the pin positions change"

# ============================================================================
# Committed hand-off views
# ============================================================================
[[rebuilt]]
committed = "views/moura_pse_3v0.lef"
built     = "build/moura_pse_3v0/views/moura_pse.lef"

[[rebuilt]]
committed = "views/moura_pse_3v0_func_slow.lib"
built     = "build/moura_pse_3v0/views/moura_pse_func_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_3v0_func_typ.lib"
built     = "build/moura_pse_3v0/views/moura_pse_func_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_3v0_func_fast.lib"
built     = "build/moura_pse_3v0/views/moura_pse_func_fast.lib"

[[rebuilt]]
committed = "views/moura_pse_3v0_shift_slow.lib"
built     = "build/moura_pse_3v0/views/moura_pse_shift_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_3v0_shift_typ.lib"
built     = "build/moura_pse_3v0/views/moura_pse_shift_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_3v0_shift_fast.lib"
built     = "build/moura_pse_3v0/views/moura_pse_shift_fast.lib"
