# ============================================================================
# moura_pse_w1k.toml  Sign-off configuration of the W1K derivative
# ============================================================================
# The W1K derivative is release 2.1's function for source strips up to 1024
# pixels, on four two-port 1024x32 banks, at 8.51 ns in an outline derived
# from 65% starting utilization. It includes
# signoff/moura_pse_w1k.limits.toml and no other limits file: those limits
# are complete in themselves. The lock check compares the limits files, not
# which of them a configuration includes, so it is stated here. Its macros
# differ from the base engine's, so it takes the shared crossings alone and
# lists its own macros.
include = ["signoff/moura_pse_w1k.limits.toml", "signoff/moura_pse.crossings.toml"]
name    = "moura_pse_w1k"
design  = "design_w1k.json"

[files]
synth = "build/moura_pse_w1k/1_synth.v"
odb   = "build/moura_pse_w1k/final.odb"
gds   = "build/moura_pse_w1k/final.gds"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Power
# ============================================================================
# The workload runs clk at the bench's default period, 8.51 ns.
[power]
workload = "test=workload"
mode     = "func"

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
# Ports and pin order of release 2.1
# ============================================================================
# Release 2.1 keeps release 2.0's ports and pins, which the floorplan
# places and nothing moves after it, so the grade's floorplan database
# stands for both. The check looks for the design's top in its start, so
# the start is a DEF of that database's die, standard cells and ports under
# the derivative's top name, which make writes from it
# (flow/frozen_start.py).
[frozen]
start  = "build/moura_pse_w1k/frozen_start.def"
keep   = ["ports", "pin_order"]
reason = "the derivative keeps release 2.1's ports, each on the same edge in the same order; the top's name, the outline and the pin positions change"

# ============================================================================
# Committed hand-off views
# ============================================================================
[[rebuilt]]
committed = "views/moura_pse_w1k.lef"
built     = "build/moura_pse_w1k/views/moura_pse_w1k.lef"

[[rebuilt]]
committed = "views/moura_pse_w1k_func_slow.lib"
built     = "build/moura_pse_w1k/views/moura_pse_w1k_func_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_w1k_func_typ.lib"
built     = "build/moura_pse_w1k/views/moura_pse_w1k_func_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_w1k_func_fast.lib"
built     = "build/moura_pse_w1k/views/moura_pse_w1k_func_fast.lib"

[[rebuilt]]
committed = "views/moura_pse_w1k_shift_slow.lib"
built     = "build/moura_pse_w1k/views/moura_pse_w1k_shift_slow.lib"

[[rebuilt]]
committed = "views/moura_pse_w1k_shift_typ.lib"
built     = "build/moura_pse_w1k/views/moura_pse_w1k_shift_typ.lib"

[[rebuilt]]
committed = "views/moura_pse_w1k_shift_fast.lib"
built     = "build/moura_pse_w1k/views/moura_pse_w1k_shift_fast.lib"
