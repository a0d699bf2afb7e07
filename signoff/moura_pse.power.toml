# ============================================================================
# moura_pse.power.toml  Power workload of the releases at 8.51 ns
# ============================================================================
# The workload's run drives clk at the bench's default period, 8.51 ns.
# Releases 1.0 to 1.2 include this file; the 125 MHz grade states its own
# workload at 8.0 ns.
[power]
workload = "test=workload"
mode     = "func"
