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
# The netlist is release 1.2's. The ABC script of flow/synth.tcl maps for
# delay with no delay target ({D} is not in the script), so SYNTH_TARGET_PS
# has no effect, and a run with 6600 ps gave release 1.2's netlist byte for
# byte. The setting is therefore left as it is.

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
