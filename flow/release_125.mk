# ============================================================================
# release_125.mk  Settings of the 125 MHz speed grade (release 2.0)
# ============================================================================
# The grade rebuilds release 1.2's flow at an 8.0 ns core period in a build
# folder of its own. flow/release_1v2.mk is read first, and these settings
# override it where the grade differs.
BUILD := $(BUILD_125)

# The grade is built beside the releases at a thread count of its own, and
# its results repeat exactly only at a fixed count.
override NUM_THREADS := 6

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The functional constraints at 8.0 ns. The shift constraints are release
# 1.2's, which time scan_en at the 50 ns shift period.
export SDC_FLOW = constraints/$(DESIGN_NAME)_125.func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The register-to-register budget is 8.0 - 0.26 = 7.74 ns. Less the 5% late
# derate (7.74 / 1.05 = 7.37 ns), the clock-to-output of 0.41 ns and the
# scan flop's setup of 0.34 ns, about 6.6 ns remain for logic and wire,
# where 8.51 ns left 7.1 ns.
export SYNTH_TARGET_PS = 6600

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
# Built with release 1.2's margins (run G1), the grade met 8.0 ns by only
# +0.040 ns at sign-off's slow corner. Its worst paths were single weak cells
# (inv_1, nor2_1, buf_1) driving 100 to 200 fF of wire, left as they were
# because repair stops at the margin on the flow's nominal wire estimate,
# and the extracted slow corner then takes up to 12% more wire capacitance.
# Repair at placement, after the tree and on the routed database works to
# 0.15 ns, and after global route, whose estimate lies furthest from the
# extraction, to 0.20 ns (run G2: +0.240 ns).
export SETUP_MARGIN     = 0.15
export GRT_SETUP_MARGIN = 0.20
