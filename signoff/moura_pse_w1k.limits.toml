# Moura-PSE W1K sign-off limits: the derivative for source strips up to 1024
# pixels on four two-port 1024x32 banks, at the core clock of the requirements
# (117.5 MHz) in an outline from 65% starting utilization.
# Complete in itself: the W1K configuration includes this file alone of the
# locked limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 41000                      # sign-off allows 1.5 times this: about twice the estimated 31,000

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Clocks by mode: 117.5 MHz core and 20 MHz ring in func, 20 MHz scan shift.
# Uncertainty 0.26 ns setup and 50 ps hold.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Port budgets by interface, functional mode
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port in every mode (scan and test ports, and all ports in shift): 40% of its clock
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput on the sustained workload, whose local scale is at most 1:1:
# one group a cycle plus at most five stall cycles at each source-row crossing
[[goal]]
figure = "groups_per_cycle"
value = "bench_workload_groups / bench_workload_cycles"

[[goal]]
figure = "throughput_margin"
value = "(bench_workload_groups + 5 * bench_workload_crossings) / bench_workload_cycles"
min = 1.0

# Cycles beyond the allowance, summed over the gaps between output groups
[[goal]]
figure = "bench_workload_excess_stalls"
max = 0

# Output groups per microsecond on the sustained workload at the signed-off
# period, against release 1.2's 0.977 groups a cycle at 8.51 ns (114.8)
[[goal]]
figure = "groups_per_us"
value = "bench_workload_groups / bench_workload_cycles * 1000 / period_ns"

# The sustained workload runs on source strips of the full 1024 pixels
# (bench line FIGURE workload_src_width N)
[[goal]]
figure = "bench_workload_src_width"
min = 1024

# Outline from 65% starting utilization at 4.5:1 with 1,106,158 um2 of
# macros: about 3,440 x 764 um of core with 10.08 um and 11.34 um die
# margins, about 2,720,000 um2 of die
[[goal]]
figure = "die_area_um2"
max = 2760000

# Power on the workload at the signed-off period: release 1.2's budget
# (release 1.2 drew 27.58 mW, of which clock 5.73 mW, at 8.51 ns)
[[goal]]
figure = "power_mw"
max = 32.0

[[goal]]
figure = "clock_power_mw"
max = 10.0
