# ============================================================================
# release_w1k.mk  Settings of the W1K derivative
# ============================================================================
# The derivative builds its own sources with release 1.2's flow at 8.51 ns.
# The settings of release 1.2 are read first, and these override them where
# the derivative differs. Releases 1.0 to 3.0 never read this file.
BUILD := $(BUILD_W1K)

# The derivative's results repeat exactly only at a fixed thread count.
override NUM_THREADS := 8

# ----------------------------------------------------------------------------
# Function, netlist and macros
# ----------------------------------------------------------------------------
DESIGN_JSON := $(W1K_DESIGN)
export BANK_MACRO = RM_IHPSG13_2P_1024x32_c2_bm_bist

# Release 1.2's constraints: the functional ones at 8.51 ns and the shift
# ones that time scan_en at the 50 ns shift period. They name no cell of the
# top, so they serve the derivative unchanged.
export SDC_FLOW  = constraints/moura_pse.func.sdc
export SDC_SHIFT = constraints/moura_pse_1v2.shift.sdc

# The project's scan shift simulation and four-state check elaborate the
# derivative's netlist with its own benches and bank model.
export SCAN_SIM_BENCH      = $(W1K_SOURCE)/tb/scan_shift_tb.sv
export SCAN_SIM_BANK_MACRO = $(BANK_MACRO)

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
# Release 1.2 keeps 0.0 ns at placement and 0.05 ns at global route, so
# repair stops at zero and the trial gate of +0.15 ns after placement
# repair cannot be judged. The grade's margins are taken (runs G1 and G2).
export SETUP_MARGIN     = 0.15
export GRT_SETUP_MARGIN = 0.20

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The rule of section 6.1 of the block specification at 65%.
# flow/outline_w1k.json holds the outline that make FLOW_RELEASE=w1k
# outline-w1k derived from the derivative's netlist by that rule, and fixes
# it from then on.
export CORE_UTILIZATION = 0.65
export CORE_OUTLINE     = flow/outline_w1k.json

# The bank row needs 2,871.96 um of the core's 3,443.52 um with the least
# channel of 70 um. The channel keeps the plan of 150 um of releases 1.0 to
# 3.0, since what it holds does not grow: the 68 south pins, their input
# registers and the only vertical route from those pins across the bank
# row. The remaining 511.8 um go to the two sides, 255.9 um each, whose
# rows lie beside the outer banks' pin edges and extend the band downward.
export CHANNEL_PLAN_UM  = 150

# ----------------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------------
# Global placement pads each cell by one site on each side and runs before
# tie sharing, with the read capture registers fixed. On the derivative's
# netlist it counts 960,336 um2 of movable cells with its pin-density
# allowance, 65.85% of the free rows, and timing-driven placement raises its
# own target by up to 0.07. At 0.74 (run K1) the cells spread over 89% of
# the rows, the datapath over 1,430 um of the band and into the side rows,
# and a lane select path crossed 1,500 um to end at -0.266 ns after global
# route. At 0.85 the cells take about the area that they took in release
# 3.0 (1.13 against 1.19 mm2), the side rows stay free, and the same
# stage ends at -0.080 ns with less wire (run K2).
export PLACE_DENSITY    = 0.85

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Delay chains that setup repair strings on one net are taken out
# (flow/global_route.tcl, run K2).
export GRT_CHAIN_CELLS   = 8
export GRT_CHAIN_SPAN_UM = 50

# Global route's wire estimate takes Metal5 from the fit of run K3's
# extraction, 0.189 fF/um in place of the kit's 0.086. With the kit's value,
# long Metal5 nets across the band came out up to 2.9 times their estimate
# after the route, and setup fell from +0.163 ns at global route to
# -0.560 ns on the extraction. Metal2 to Metal4 fitted within 16% of the
# kit's values, and below them, and stay as they are.
# make FLOW_RELEASE=w1k layer-rc-fit repeats the fit on the current route.
export LAYER_RC_TCL = flow/layer_rc_w1k.tcl

.PHONY: layer-rc-fit
layer-rc-fit:
	$(OPENROAD_PY) flow/fit_layer_rc.py $(BUILD)/8_route.odb $(BUILD)/8_route_typ.spef \
	  $(REPORT_DIR)/layer_rc_fit.txt $(REPORT_DIR)/layer_rc_fit.tcl Metal5

# ----------------------------------------------------------------------------
# Outline derivation
# ----------------------------------------------------------------------------
OUTLINE_W1K_DERIVED := $(BUILD_W1K)/outline_derived

.PHONY: outline-w1k
outline-w1k: $(BUILD)/1_synth.v
	@mkdir -p $(OUTLINE_W1K_DERIVED)
	CORE_OUTLINE=$(OUTLINE_W1K_DERIVED)/none.json $(OPENROAD_PY) flow/floorplan.py $(BUILD)/1_synth.v \
	  $(OUTLINE_W1K_DERIVED)/2_floorplan.odb $(OUTLINE_W1K_DERIVED)/floorplan.json > $(OUTLINE_W1K_DERIVED)/floorplan.log 2>&1 \
	  || { tail -n 20 $(OUTLINE_W1K_DERIVED)/floorplan.log; exit 1; }
	python3 -c 'import json, sys; f = json.load(open(sys.argv[1])); \
	  assert f["outline"] == "derived from the netlist", f["outline"]; \
	  json.dump({"core_width_um": f["core_width_um"], "core_height_um": f["core_height_um"], \
	  "generated_by": "make FLOW_RELEASE=w1k outline-w1k (flow/floorplan.py at CORE_UTILIZATION $(CORE_UTILIZATION) on the derivative netlist)"}, \
	  open(sys.argv[2], "w"), indent=1); open(sys.argv[2], "a").write("\n")' \
	  $(OUTLINE_W1K_DERIVED)/floorplan.json flow/outline_w1k.json
	@grep -E "^(bank row|core_|die_|cell_area|macro_area|utilization|aspect|channel|side)" $(OUTLINE_W1K_DERIVED)/floorplan.log
	@cat flow/outline_w1k.json

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# Release 2.0's ports and pins, whose order the derivative keeps, as a DEF
# of the derivative's top name, since sign-off's frozen check looks for the
# design's top in its start. The pins are placed by the floorplan and never
# move after it, so the grade's floorplan database stands for release 2.0.
# It is an input, not a target, so that this never rebuilds it.
FROZEN_START := $(BUILD_W1K)/frozen_start.def

$(FROZEN_START): $(BUILD_125)/2_floorplan.odb flow/frozen_start.py
	@mkdir -p $(dir $@)
	$(OPENROAD_PY) flow/frozen_start.py $(BUILD_125)/2_floorplan.odb $(TECH_LEF) $(SC_LEF) $(DESIGN_NAME) $@.tmp
	@mv $@.tmp $@
