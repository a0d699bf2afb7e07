# ============================================================================
# Makefile  Moura-PSE implementation flow
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/w1k.mk
include flow/repair.mk

# Release 1.2 is built by the same rules, with its own settings and build
# folder, when FLOW_RELEASE=1v2 is given.
BUILD_1V2 := build/$(DESIGN_NAME)_1v2
ifeq ($(FLOW_RELEASE),1v2)
include flow/release_1v2.mk
endif

# The 125 MHz speed grade is release 1.2's flow at 8.0 ns, with the settings
# of flow/release_125.mk over those of release 1.2, when FLOW_RELEASE=125 is
# given.
BUILD_125 := build/$(DESIGN_NAME)_125
ifeq ($(FLOW_RELEASE),125)
include flow/release_1v2.mk
include flow/release_125.mk
endif

# Release 3.0 is release 2.1's netlist with the grade's flow in a smaller
# outline, with the settings of flow/release_3v0.mk over those of the grade,
# when FLOW_RELEASE=3v0 is given.
BUILD_3V0 := build/$(DESIGN_NAME)_3v0
ifeq ($(FLOW_RELEASE),3v0)
include flow/release_1v2.mk
include flow/release_125.mk
include flow/release_3v0.mk
endif

# Release 3.1 is release 3.0's flow and outline on the repaired sources,
# with the settings of flow/release_3v1.mk over those of release 3.0, when
# FLOW_RELEASE=3v1 is given.
ifeq ($(FLOW_RELEASE),3v1)
include flow/release_1v2.mk
include flow/release_125.mk
include flow/release_3v0.mk
include flow/release_3v1.mk
endif

# The W1K derivative is release 2.1's function on 1024x32 banks, a top of
# its own, built with release 1.2's flow and the settings of
# flow/release_w1k.mk, when FLOW_RELEASE=w1k is given. Its top is named
# before release 1.2's settings are read, since they name views after it.
ifeq ($(FLOW_RELEASE),w1k)
export DESIGN_NAME = moura_pse_w1k
include flow/release_1v2.mk
include flow/release_w1k.mk
endif

NUM_THREADS    ?= 8
BUILD          ?= build/$(DESIGN_NAME)
SIGNOFF_CONFIG ?= $(DESIGN_NAME)
STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs
CHECKS      := $(BUILD)/checks

export NUM_THREADS
export BUILD_DIR       := $(BUILD)
export REPORT_DIR      := $(BUILD)/reports
export FLOW_DIR        := flow
export QT_QPA_PLATFORM := offscreen

OPENROAD    := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_PY := openroad -no_splash -threads $(NUM_THREADS) -python -exit

design_field = $(shell test -f $(DESIGN_JSON) && python3 -c \
  'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
export SYNTH_FILES   := $(call design_field,files)
export SYNTH_INC     := $(call design_field,inc)
export SYNTH_DEFINES := $(call design_field,defines)

# A stage reruns when the hash of its inputs changes, never on file dates
# alone, because every checkout lays its files down anew.
stamp    = python3 flow/stamp.py $@ $(1) -- $(foreach name,$(2),$(name)='$($(name))')
run      = echo "$(2)"; mkdir -p $(LOGS) $(REPORT_DIR); \
           $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
finish   = mv $@.tmp $@

.PHONY: all ci synth floorplan pdn gpl stitch place ci-flow ci-early flow-check \
        flow-check-selftest clean-flow FORCE cts grt route final views signoff \
        signoff-checks signoff-checks-eco1 eco views-selftest eco1 \
        views-1v0 views-eco1 eco1-except views-1v2 release-1v2 release-views signoff-checks-1v2 \
        release-picture release-125 release-picture-125 views-125 signoff-checks-125 \
        release-3v0 views-3v0 signoff-checks-3v0 congestion-picture floorplan-row-selftest \
        release-w1k views-w1k signoff-checks-w1k release-3v1 views-3v1 signoff-checks-3v1 pins-selftest \
        window-registers-selftest eco2-source eco2-model eco2-synth eco2-build eco2 eco2-target eco2-views views-eco2 signoff-checks-eco2
all: place
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SETTINGS = DESIGN_NAME SYNTH_TARGET_PS ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL \
                 TIELO_CELL BUFFER_CELL DONT_USE_CELLS SYNTH_DEFINES

$(STAMPS)/1_synth: FORCE
	@test -f $(DESIGN_JSON) || { echo "[ERROR FLOW] $(DESIGN_JSON) does not exist"; exit 1; }
	@$(call stamp,$(DESIGN_JSON) $(SYNTH_FILES) $(foreach dir,$(SYNTH_INC),$(wildcard $(dir)/*)) \
	  flow/synth.tcl $(LIB_SLOW),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	@$(call run,yosys -c flow/synth.tcl,1_synth)
	@$(finish)
	@cp $@ $(BUILD)/synth.v
	@cat $(REPORT_DIR)/synth_summary.txt

synth: $(BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan and scan replacement
# ----------------------------------------------------------------------------
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT DIE_MARGIN_X_UM DIE_MARGIN_Y_UM BANK_GAP_UM \
                     CHANNEL_MIN_UM CHANNEL_PLAN_UM MACRO_HALO_UM MACRO_PIN_HALO_UM \
                     PIN_LAYER_NS PIN_LAYER_EW PINS_SOUTH PINS_NORTH PINS_WEST PINS_EAST \
                     BANK_MACRO MESH_MACRO

$(STAMPS)/2_floorplan: $(STAMPS)/1_synth FORCE
	@$(call stamp,$< flow/floorplan.py flow/flow_common.py $(wildcard $(CORE_OUTLINE)) \
	  $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),$(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan $(BUILD)/1_synth.v
	@$(call run,$(OPENROAD_PY) flow/floorplan.py $(BUILD)/1_synth.v $@.tmp \
	  $(REPORT_DIR)/floorplan.json,2_floorplan)
	@$(finish)
	@grep -E "^(bank row|core_|utilization|channel)" $(LOGS)/2_floorplan.log

$(STAMPS)/2_scan: $(STAMPS)/2_floorplan FORCE
	@$(call stamp,$< flow/scan_replace.py flow/flow_common.py,SCAN_ENABLE SCAN_FLOP_MAP)

$(BUILD)/2_scan.odb: $(STAMPS)/2_scan $(BUILD)/2_floorplan.odb
	@$(call run,$(OPENROAD_PY) flow/scan_replace.py $(BUILD)/2_floorplan.odb $@.tmp,2_scan)
	@$(finish)
	@grep -E "^scan flops" $(LOGS)/2_scan.log

floorplan: $(BUILD)/2_scan.odb

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
PDN_SETTINGS = PDN_RAIL_WIDTH PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM1_OFFSET PDN_M5_WIDTH \
               PDN_M5_SPACING PDN_M5_PITCH BANK_MACRO MESH_MACRO $(SDC_SETTINGS)

$(STAMPS)/3_pdn: $(STAMPS)/2_scan FORCE
	@$(call stamp,$< flow/pdn.tcl flow/load.tcl,$(PDN_SETTINGS))

$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn $(BUILD)/2_scan.odb
	@$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)
	@$(finish)

pdn: $(BUILD)/3_pdn.odb

# ----------------------------------------------------------------------------
# Global placement and scan stitching
# ----------------------------------------------------------------------------
SDC_COMMON   = constraints/moura_pse.common.sdc
SDC_FILES    = $(SDC_COMMON) $(SDC_FLOW) $(SDC_SHIFT)
GPL_SETTINGS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER BANK_MACRO MACRO_PIN_HALO_UM \
               DONT_USE_CELLS TIEHI_CELL TIELO_CELL

$(STAMPS)/4_gpl: $(STAMPS)/3_pdn FORCE
	@$(call stamp,$< flow/global_place.tcl flow/load.tcl $(SDC_FILES) $(LIB_SLOW) $(LIB_FAST), \
	  $(GPL_SETTINGS))

$(BUILD)/4_gpl.odb: $(STAMPS)/4_gpl $(BUILD)/3_pdn.odb
	@$(call run,$(OPENROAD) flow/global_place.tcl,4_gpl)
	@$(finish)

$(STAMPS)/4_scan: $(STAMPS)/4_gpl FORCE
	@$(call stamp,$< flow/scan_stitch.py flow/flow_common.py,SCAN_IN SCAN_OUT SCAN_CHAINS)

$(BUILD)/4_scan.odb: $(STAMPS)/4_scan $(BUILD)/4_gpl.odb
	@$(call run,$(OPENROAD_PY) flow/scan_stitch.py $(BUILD)/4_gpl.odb $@.tmp \
	  $(REPORT_DIR)/scan_chains.txt,4_scan)
	@$(finish)
	@grep -E "^chain" $(LOGS)/4_scan.log | cut -d' ' -f1-9

gpl: $(BUILD)/4_gpl.odb
stitch: $(BUILD)/4_scan.odb

# ----------------------------------------------------------------------------
# Shared tie cells and spare cells
# ----------------------------------------------------------------------------
# Stages of release 1.2 between stitching and repair. Release 1.0 repairs
# the stitched database directly.
$(STAMPS)/4_ties: $(STAMPS)/4_scan FORCE
	@$(call stamp,$< flow/tie_cells.py flow/keepouts.py flow/flow_common.py,$(TIE_SETTINGS))

$(BUILD)/4_ties.odb: $(STAMPS)/4_ties $(BUILD)/4_scan.odb
	@$(call run,$(OPENROAD_PY) flow/tie_cells.py $(BUILD)/4_scan.odb $@.tmp $(REPORT_DIR)/4_ties.txt,4_ties)
	@$(finish)
	@cat $(REPORT_DIR)/4_ties.txt

$(STAMPS)/4_spares: $(STAMPS)/4_ties FORCE
	@$(call stamp,$< flow/spare_cells.py flow/keepouts.py flow/flow_common.py,$(SPARE_SETTINGS))

$(BUILD)/4_spares.odb: $(STAMPS)/4_spares $(BUILD)/4_ties.odb
	@$(call run,$(OPENROAD_PY) flow/spare_cells.py $(BUILD)/4_ties.odb $@.tmp $(REPORT_DIR)/4_spares.txt,4_spares)
	@$(finish)
	@tail -n 3 $(REPORT_DIR)/4_spares.txt

# ----------------------------------------------------------------------------
# Timing repair and detailed placement
# ----------------------------------------------------------------------------
REPAIR_SETTINGS = SLEW_MARGIN CAP_MARGIN SETUP_MARGIN

$(STAMPS)/5_repair: $(STAMPS)/$(REPAIR_INPUT) FORCE
	@$(call stamp,$< flow/repair.tcl,$(REPAIR_SETTINGS) REPAIR_INPUT)

$(BUILD)/5_repair.odb: $(STAMPS)/5_repair $(BUILD)/$(REPAIR_INPUT).odb
	@$(call run,$(OPENROAD) flow/repair.tcl,5_repair)
	@$(finish)

$(STAMPS)/5_place: $(STAMPS)/5_repair FORCE
	@$(call stamp,$< flow/detail_place.tcl flow/report_timing.tcl,)

$(BUILD)/5_place.odb: $(STAMPS)/5_place $(BUILD)/5_repair.odb
	@$(call run,$(OPENROAD) flow/detail_place.tcl,5_place)
	@$(finish)
	@cat $(REPORT_DIR)/5_place_summary.txt

place: $(BUILD)/5_place.odb

# ----------------------------------------------------------------------------
# Clock tree and post-tree repair
# ----------------------------------------------------------------------------
CTS_SETTINGS ?= CTS_BUF_LIST CTS_ROOT_BUF CTS_TREE_BUF CTS_LEAF_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
                CTS_MIN_LAYER CTS_SRAM_BUF CTS_BALANCE_GATED MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS
CTS_SCRIPTS  ?= flow/cts.tcl
CTS_COMMAND  ?= $(OPENROAD) flow/cts.tcl
CTS_SUMMARY  ?= ^(macro|clock net)[[:space:]]

# Clock latency, skew and slew are read with one corner in each session.
clock_report  = for corner in slow typ fast; do \
                  CLOCK_CORNER=$$corner CLOCK_INPUT=$(1) CLOCK_SDC=$(SDC_FLOW) \
                  CLOCK_REPORT=$(REPORT_DIR)/$(2)_clock_$$corner.txt \
                  $(OPENROAD) flow/clock_report.tcl > $(LOGS)/$(2)_clock_$$corner.log 2>&1 \
                  || { tail -n 20 $(LOGS)/$(2)_clock_$$corner.log; exit 1; }; \
                done; cat $(foreach corner,slow typ fast,$(REPORT_DIR)/$(2)_clock_$(corner).txt)

$(STAMPS)/6_cts: $(STAMPS)/5_place FORCE
	@$(call stamp,$< $(CTS_SCRIPTS) flow/load.tcl,$(CTS_SETTINGS))

$(BUILD)/6_cts.odb: $(STAMPS)/6_cts $(BUILD)/5_place.odb
	@$(call run,$(CTS_COMMAND),6_cts)
	@$(finish)
	@grep -E "$(CTS_SUMMARY)" $(LOGS)/6_cts.log

# Release 1.2 builds its scan enable tree once the clock tree has cloned
# the clock gates, whose test enables are loads of it.
$(STAMPS)/6_se: $(STAMPS)/6_cts FORCE
	@$(call stamp,$< flow/scan_enable_tree.py flow/flow_common.py,$(SE_SETTINGS))

$(BUILD)/6_se.odb: $(STAMPS)/6_se $(BUILD)/6_cts.odb
	@$(call run,$(OPENROAD_PY) flow/scan_enable_tree.py $(BUILD)/6_cts.odb $@.tmp $(REPORT_DIR)/6_se.txt,6_se)
	@$(finish)
	@tail -n 3 $(REPORT_DIR)/6_se.txt

$(STAMPS)/6_post_cts: $(STAMPS)/$(POST_CTS_INPUT) FORCE
	@$(call stamp,$< flow/post_cts.tcl flow/report_timing.tcl flow/clock_report.tcl $(SDC_FILES), \
	  $(REPAIR_SETTINGS) CTS_HOLD_MARGIN POST_CTS_INPUT)

$(BUILD)/6_post_cts.odb: $(STAMPS)/6_post_cts $(BUILD)/$(POST_CTS_INPUT).odb
	@$(call run,$(OPENROAD) flow/post_cts.tcl,6_post_cts)
	@$(call clock_report,$@.tmp,6_cts)
	@$(finish)
	@cat $(REPORT_DIR)/6_cts_summary.txt

cts: $(BUILD)/6_post_cts.odb

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
GRT_SETTINGS = GRT_LAYER_ADJUSTMENTS GRT_SETUP_MARGIN GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_CHAIN_CELLS GRT_CHAIN_SPAN_UM \
               LAYER_RC_TCL \
               ANTENNA_CELL ANTENNA_MARGIN \
               MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_MIN_LAYER DONT_USE_CELLS \
               $(REPAIR_SETTINGS) CTS_HOLD_MARGIN

$(STAMPS)/7_grt: $(STAMPS)/6_post_cts FORCE
	@$(call stamp,$< flow/global_route.tcl flow/report_timing.tcl $(LAYER_RC_TCL),$(GRT_SETTINGS))

$(BUILD)/7_grt.odb: $(STAMPS)/7_grt $(BUILD)/6_post_cts.odb
	@$(call run,$(OPENROAD) flow/global_route.tcl,7_grt)
	@$(call clock_report,$@.tmp,7_grt)
	@$(finish)
	@grep -E "^global route overflow" $(LOGS)/7_grt.log
	@cat $(REPORT_DIR)/7_grt_summary.txt

grt: $(BUILD)/7_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
ROUTE_SETTINGS = DRT_END_ITER DRT_ANTENNA_ROUNDS ANTENNA_CELL ANTENNA_MARGIN MIN_ROUTING_LAYER \
                 MAX_ROUTING_LAYER CTS_MIN_LAYER

$(STAMPS)/8_route: $(STAMPS)/7_grt FORCE
	@$(call stamp,$< flow/detail_route.tcl,$(ROUTE_SETTINGS))

$(BUILD)/8_route.odb: $(STAMPS)/8_route $(BUILD)/7_grt.odb
	@$(call run,$(OPENROAD) flow/detail_route.tcl,8_route)
	@$(finish)
	@grep -E "^route violations" $(LOGS)/8_route.log

route: $(BUILD)/8_route.odb

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Timing repair on the routed and extracted database, a route of the nets
# that it touched, and the final stages again from its result.
ECO_SETTINGS = $(REPAIR_SETTINGS) ECO_MACRO_SLEW_NS CTS_HOLD_MARGIN $(ROUTE_SETTINGS) RCX_RULES \
               DONT_USE_CELLS

$(STAMPS)/8_eco: $(STAMPS)/8_route FORCE
	@$(call stamp,$< flow/eco.tcl flow/extract.tcl,$(ECO_SETTINGS))

$(BUILD)/8_eco.odb: $(STAMPS)/8_eco $(BUILD)/8_route.odb
	@$(call run,EXTRACT_INPUT=8_route $(OPENROAD) flow/extract.tcl,8_eco_extract)
	@$(call run,$(OPENROAD) flow/eco.tcl,8_eco)
	@$(finish)
	@grep -E "^(eco cells|route violations)" $(LOGS)/8_eco.log

eco: $(BUILD)/8_route.odb
	$(MAKE) --no-print-directory final views-1v0 FINAL_INPUT=8_eco

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------
# The whole flow again in its own build folder, with the settings of
# flow/release_1v2.mk: shared tie cells, spare cells, a scan enable tree
# timed by the flow, and a clock tree built from the sinks.
MAKE_1V2 := $(MAKE) --no-print-directory FLOW_RELEASE=1v2

release-1v2:
	$(MAKE_1V2) release-views release-picture

# Picture of the clock tree's trunk, local and branch nets and the spare cells
$(STAMPS)/picture_1v2: $(STAMPS)/9_final FORCE
	@$(call stamp,$< flow/picture_1v2.tcl,)

$(REPORT_DIR)/clock_tree_spares.png: $(STAMPS)/picture_1v2 $(BUILD)/final.odb
	@$(call run,PICTURE_INPUT=$(BUILD)/final.odb PICTURE_OUTPUT=$@ \
	  openroad -gui -no_init -threads $(NUM_THREADS) flow/picture_1v2.tcl,picture_1v2)
	@grep -E "^picture:" $(LOGS)/picture_1v2.log

release-picture: $(REPORT_DIR)/clock_tree_spares.png

# ----------------------------------------------------------------------------
# 125 MHz speed grade
# ----------------------------------------------------------------------------
# Release 1.2's flow again at 8.0 ns in its own build folder, with the
# settings of flow/release_125.mk.
MAKE_125 := $(MAKE) --no-print-directory FLOW_RELEASE=125

release-125:
	$(MAKE_125) release-views release-picture-125

# Picture of the upper clock tree and the worst setup paths at the slow corner
PICTURE_PATHS ?= 40
$(STAMPS)/picture_125: $(STAMPS)/9_final FORCE
	@$(call stamp,$< flow/picture_125.tcl $(SDC_FILES),PICTURE_PATHS)

$(REPORT_DIR)/worst_paths.png: $(STAMPS)/picture_125 $(BUILD)/final.odb
	@$(call run,PICTURE_INPUT=$(BUILD)/final.odb PICTURE_SPEF=$(BUILD)/final_slow.spef PICTURE_SDC=$(SDC_FLOW) \
	  PICTURE_OUTPUT=$@ PICTURE_PATHS=$(PICTURE_PATHS) \
	  openroad -gui -no_init -threads $(NUM_THREADS) flow/picture_125.tcl,picture_125)
	@grep -E "^picture:" $(LOGS)/picture_125.log

release-picture-125: $(REPORT_DIR)/worst_paths.png

# ----------------------------------------------------------------------------
# Release 3.0
# ----------------------------------------------------------------------------
# Release 2.1's sources and netlist with the grade's flow in its own build
# folder, with the settings of flow/release_3v0.mk. The sources are the copy
# that make eco2-source writes.
MAKE_3V0 := $(MAKE) --no-print-directory FLOW_RELEASE=3v0

release-3v0: eco2-source
	$(MAKE_3V0) release-views release-picture-125 congestion-picture

views-3v0: release-3v0

# ----------------------------------------------------------------------------
# Release 3.1
# ----------------------------------------------------------------------------
# Release 3.0's flow on the repaired sources in its own build folder, with
# the settings of flow/release_3v1.mk. The sources are the copy that make
# repair-source writes.
MAKE_3V1 := $(MAKE) --no-print-directory FLOW_RELEASE=3v1

release-3v1: repair-source
	$(MAKE_3V1) release-views release-picture-125 congestion-picture

views-3v1: release-3v1

# Congestion map of the global route, with the route run again in the
# picture's session
$(REPORT_DIR)/congestion.png: $(BUILD)/7_grt.odb flow/congestion_picture.tcl
	@$(call run,PICTURE_INPUT=$(BUILD)/7_grt.odb PICTURE_OUTPUT=$@ \
	  timeout 900 openroad -gui -no_init -threads $(NUM_THREADS) flow/congestion_picture.tcl,congestion_picture)
	@grep -E "^picture:" $(LOGS)/congestion_picture.log

congestion-picture: $(REPORT_DIR)/congestion.png

# The floorplan script must refuse an outline whose core is narrower than
# the bank row needs: a copy of release 3.0's outline 80.16 um narrower,
# 2,865.12 um against the 2,871.96 um that the row needs.
floorplan-row-selftest: $(BUILD)/1_synth.v
	@mkdir -p $(CHECKS)
	@python3 -c 'import json, sys; o = json.load(open(sys.argv[1])); o["core_width_um"] = round(o["core_width_um"] - 80.16, 2); \
	  json.dump(o, open(sys.argv[2], "w"))' $(CORE_OUTLINE) $(CHECKS)/outline_narrow.json
	@$(call expect_fail,CORE_OUTLINE=$(CHECKS)/outline_narrow.json $(OPENROAD_PY) flow/floorplan.py $(BUILD)/1_synth.v \
	  $(CHECKS)/outline_narrow.odb $(CHECKS)/outline_narrow.json.report,floorplan_row_too_narrow,the bank row needs a core of)

# ----------------------------------------------------------------------------
# W1K derivative
# ----------------------------------------------------------------------------
# The derivative's sources and netlist with release 1.2's flow in its own
# build folder, with the settings of flow/release_w1k.mk. The sources are
# the copy that make w1k-source writes.
MAKE_W1K := $(MAKE) --no-print-directory FLOW_RELEASE=w1k

release-w1k: w1k-source
	$(MAKE_W1K) release-views release-picture-125 congestion-picture

views-w1k: release-w1k

# ----------------------------------------------------------------------------
# Filler, final database and GDS
# ----------------------------------------------------------------------------
# The final database follows the ECO stage, which is part of release 1.0.
# A default of the routed database made a later make eco1 or make views
# rebuild release 1.0's final database without the ECO's sizing.
FINAL_INPUT ?= 8_eco
export FINAL_INPUT

$(STAMPS)/9_final: $(STAMPS)/$(FINAL_INPUT) FORCE
	@$(call stamp,$< flow/final.tcl flow/report_timing.tcl $(RCX_RULES),FILL_CELLS FINAL_INPUT)

$(BUILD)/final.odb: $(STAMPS)/9_final $(BUILD)/$(FINAL_INPUT).odb
	@$(call run,$(OPENROAD) flow/final.tcl,9_final)
	@$(call clock_report,$@.tmp,final)
	@$(finish)
	@cat $(REPORT_DIR)/final_summary.txt

$(STAMPS)/9_gds: $(STAMPS)/9_final FORCE
	@$(call stamp,$< flow/gds.py $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/sg13g2.lyt,)

$(BUILD)/final.gds: $(STAMPS)/9_gds $(BUILD)/final.odb
	@$(call run,klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@.tmp,9_gds)
	@$(finish)
	@grep -E "^gds " $(LOGS)/9_gds.log

final: $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# ECO 1: scan enable tree
# ----------------------------------------------------------------------------
# A scripted stage on release 1.0's final database replaces the scan
# enable's repeater chains with a buffer tree, places only the new cells and
# routes only their nets. The final stage of the flow then runs on its
# result in a build folder of its own.
ECO1_STAMPS   := $(ECO1_BUILD)/stamps
ECO1_LOGS     := $(ECO1_BUILD)/logs
ECO1_REPORTS  := $(ECO1_BUILD)/reports
ECO1_ENV      := BUILD_DIR=$(ECO1_BUILD) REPORT_DIR=$(ECO1_REPORTS)
ECO1_SETTINGS  = SCAN_ENABLE SE_TREE_LEVELS SE_ROOT_CELL SE_ROOT_FANOUT SE_ROOT_WIRE_UM SE_ROOT_INSET_UM \
                 GRT_LAYER_ADJUSTMENTS $(ROUTE_SETTINGS)
run_eco1       = echo "$(2)"; mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS); \
                 $(1) > $(ECO1_LOGS)/$(2).log 2>&1 || { tail -n 30 $(ECO1_LOGS)/$(2).log; exit 1; }

$(ECO1_STAMPS)/eco1_tree: $(STAMPS)/9_final FORCE
	@$(call stamp,$< flow/eco1_scan_enable.py flow/flow_common.py,$(ECO1_SETTINGS))

$(ECO1_BUILD)/eco1_tree.odb: $(ECO1_STAMPS)/eco1_tree $(BUILD)/final.odb
	@$(call run_eco1,$(ECO1_ENV) $(OPENROAD_PY) flow/eco1_scan_enable.py $(BUILD)/final.odb $@.tmp \
	  $(ECO1_REPORTS)/eco1_tree.txt,eco1_tree)
	@$(finish)
	@cat $(ECO1_REPORTS)/eco1_tree.txt

$(ECO1_STAMPS)/eco1_final: $(ECO1_STAMPS)/eco1_tree FORCE
	@$(call stamp,$< flow/final.tcl flow/report_timing.tcl flow/clock_report.tcl $(RCX_RULES),FILL_CELLS)

$(ECO1_BUILD)/final.odb: $(ECO1_STAMPS)/eco1_final $(ECO1_BUILD)/eco1_tree.odb
	@$(call run_eco1,$(ECO1_ENV) FINAL_INPUT=eco1_tree $(OPENROAD) flow/final.tcl,eco1_final)
	@for corner in slow typ fast; do \
	  $(call run_eco1,$(ECO1_ENV) CLOCK_CORNER=$$corner CLOCK_INPUT=$@.tmp CLOCK_SDC=$(SDC_FLOW) \
	    CLOCK_REPORT=$(ECO1_REPORTS)/final_clock_$$corner.txt $(OPENROAD) flow/clock_report.tcl,eco1_clock_$$corner); \
	done
	@$(finish)
	@cat $(ECO1_REPORTS)/final_summary.txt

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb
	@$(call run_eco1,klayout -zz -r flow/gds.py -rd def_file=$(ECO1_BUILD)/final.def -rd gds_file=$@.tmp,eco1_gds)
	@$(finish)
	@grep -E "^gds " $(ECO1_LOGS)/eco1_gds.log

# Pictures of the scan enable nets, coloured by depth, before and after
eco1_picture = PICTURE_INPUT=$(1) PICTURE_OUTPUT=$(2) \
               openroad -gui -no_init -threads $(NUM_THREADS) flow/eco1_picture.tcl

$(ECO1_STAMPS)/eco1_picture: $(ECO1_STAMPS)/eco1_final FORCE
	@$(call stamp,$< flow/eco1_picture.tcl,SCAN_ENABLE)

$(ECO1_REPORTS)/scan_enable_1v0.png: $(ECO1_STAMPS)/eco1_picture $(BUILD)/final.odb
	@$(call run_eco1,$(call eco1_picture,$(BUILD)/final.odb,$@),eco1_picture_1v0)

$(ECO1_REPORTS)/scan_enable_eco1.png: $(ECO1_STAMPS)/eco1_picture $(ECO1_BUILD)/final.odb
	@$(call run_eco1,$(call eco1_picture,$(ECO1_BUILD)/final.odb,$@),eco1_picture)

# The frozen check's exceptions are the buffers that the ECO removed. The
# list is committed with the sign-off configuration, so it is written by
# hand after a change of the ECO, and the frozen check fails on any
# difference.
eco1-except: $(ECO1_BUILD)/eco1_tree.odb
	python3 scripts/write_frozen_except.py $(ECO1_REPORTS)/eco1_removed.txt signoff/$(DESIGN_NAME)_eco1.except.toml

eco1: $(ECO1_BUILD)/final.gds $(ECO1_REPORTS)/scan_enable_1v0.png $(ECO1_REPORTS)/scan_enable_eco1.png

# ----------------------------------------------------------------------------
# ECO 2: range error at the right edge (release 2.1)
# ----------------------------------------------------------------------------
# Release 2.1's sources are a copy of the frozen ones with the patches of
# eco/ applied, and its cases are written by the copy's own model. Release
# 2.1's design file names the copy.
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_LOGS   := $(ECO2_BUILD)/logs

$(ECO2_STAMPS)/eco2_source: FORCE
	@$(call stamp,$(ECO2_FROZEN) $(ECO2_PATCHES),)

$(ECO2_SOURCE)/cases.log: $(ECO2_STAMPS)/eco2_source
	@rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	@cp -r rtl tb model tests $(ECO2_SOURCE)/
	@find $(ECO2_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s -d $(ECO2_SOURCE) --no-backup-if-mismatch < $$patch \
	    || { echo "[ERROR FLOW] $$patch does not apply"; rm -rf $(ECO2_SOURCE); exit 1; }; \
	done
	@python3 $(ECO2_SOURCE)/model/make_cases.py --out $(ECO2_SOURCE)/tests/cases > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	@$(finish)
	@echo "eco2 source: $(ECO2_PATCHES) applied to a copy in $(ECO2_SOURCE)"

eco2-source: $(ECO2_SOURCE)/cases.log

# The model's own tests on the copy
eco2-model: $(ECO2_SOURCE)/cases.log
	python3 -m pytest -q $(ECO2_SOURCE)/tests/test_model.py

# Release 2.1's netlist: the copy synthesized with the grade's settings, by
# the flow's own rule in a make that builds in the ECO's folder
ifneq ($(BUILD),$(ECO2_BUILD))
$(ECO2_BUILD)/1_synth.v: $(ECO2_SOURCE)/cases.log FORCE
	@$(MAKE_125) BUILD=$(ECO2_BUILD) DESIGN_JSON=$(ECO2_DESIGN) synth
endif

eco2-synth: $(ECO2_BUILD)/1_synth.v

# The ECO runs on release 2.0's final database with the grade's settings, so
# its stages are made under FLOW_RELEASE=125. Release 2.0's database is an
# input of the stamp, not a prerequisite, so that the ECO never rebuilds it.
ECO2_REPORTS  := $(ECO2_BUILD)/reports
ECO2_ENV      := BUILD_DIR=$(ECO2_BUILD) REPORT_DIR=$(ECO2_REPORTS)
ECO2_SETTINGS  = ECO2_CLUSTER_WEST ECO2_CLUSTER_EAST ECO2_CLUSTER_SOUTH ECO2_CLUSTER_FINAL ECO2_LOAD_GATE \
                 ECO2_TARGET SPARE_PREFIX GRT_LAYER_ADJUSTMENTS CTS_MIN_LAYER NUM_THREADS $(ROUTE_SETTINGS)
run_eco2       = echo "$(2)"; mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS); \
                 $(1) > $(ECO2_LOGS)/$(2).log 2>&1 || { tail -n 30 $(ECO2_LOGS)/$(2).log; exit 1; }
eco2_release   = @test "$(FLOW_RELEASE)" = 125 || { echo "[ERROR FLOW] run as make eco2"; exit 1; }

$(ECO2_STAMPS)/eco2_route: FORCE
	$(eco2_release)
	@test -f $(BUILD_125)/final.odb || { echo "[ERROR FLOW] ECO 2 starts from $(BUILD_125)/final.odb"; exit 1; }
	@$(call stamp,$(BUILD_125)/final.odb flow/eco2_range_edge.py flow/flow_common.py,$(ECO2_SETTINGS))

$(ECO2_BUILD)/eco2_route.odb: $(ECO2_STAMPS)/eco2_route
	@$(call run_eco2,$(ECO2_ENV) $(OPENROAD_PY) flow/eco2_range_edge.py $(BUILD_125)/final.odb \
	  $(ECO2_BUILD)/eco2_netlist.odb $@.tmp \
	  $(ECO2_REPORTS)/eco2.txt $(ECO2_REPORTS)/eco2_used_spares.txt,eco2_route)
	@$(finish)
	@cat $(ECO2_REPORTS)/eco2.txt

$(ECO2_STAMPS)/eco2_final: $(ECO2_STAMPS)/eco2_route FORCE
	@$(call stamp,$< flow/final.tcl flow/report_timing.tcl flow/clock_report.tcl $(SDC_FLOW) $(RCX_RULES),FILL_CELLS)

$(ECO2_BUILD)/final.odb: $(ECO2_STAMPS)/eco2_final $(ECO2_BUILD)/eco2_route.odb
	@$(call run_eco2,$(ECO2_ENV) FINAL_INPUT=eco2_route $(OPENROAD) flow/final.tcl,eco2_final)
	@for corner in slow typ fast; do \
	  $(call run_eco2,$(ECO2_ENV) CLOCK_CORNER=$$corner CLOCK_INPUT=$@.tmp CLOCK_SDC=$(SDC_FLOW) \
	    CLOCK_REPORT=$(ECO2_REPORTS)/final_clock_$$corner.txt $(OPENROAD) flow/clock_report.tcl,eco2_clock_$$corner); \
	done
	@$(finish)
	@cat $(ECO2_REPORTS)/final_summary.txt

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.odb
	@$(call run_eco2,klayout -zz -r flow/gds.py -rd def_file=$(ECO2_BUILD)/final.def -rd gds_file=$@.tmp,eco2_gds)
	@$(finish)
	@grep -E "^gds " $(ECO2_LOGS)/eco2_gds.log

# Picture of the used spare gates, the new nets and the tapped ones
$(ECO2_STAMPS)/eco2_picture: $(ECO2_STAMPS)/eco2_final FORCE
	@$(call stamp,$< flow/eco2_picture.tcl,)

$(ECO2_REPORTS)/eco2.png: $(ECO2_STAMPS)/eco2_picture $(ECO2_BUILD)/final.odb
	@$(call run_eco2,PICTURE_INPUT=$(ECO2_BUILD)/final.odb PICTURE_USED=$(ECO2_REPORTS)/eco2_used_spares.txt \
	  PICTURE_OUTPUT=$@ timeout 900 openroad -gui -no_init -threads $(NUM_THREADS) flow/eco2_picture.tcl,eco2_picture)
	@grep -E "^picture:" $(ECO2_LOGS)/eco2_picture.log

eco2-build: $(ECO2_BUILD)/final.gds $(ECO2_REPORTS)/eco2.png

# What synthesis added for the change, the ECO's target. It must show no new
# register or clock sink before the ECO runs.
$(ECO2_REPORTS)/eco2_target.txt: $(ECO2_BUILD)/1_synth.v flow/eco2_target.py
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	python3 flow/eco2_target.py $(BUILD_125)/1_synth.v $(ECO2_BUILD)/1_synth.v $(ECO2_TARGET) $@.tmp > $(ECO2_LOGS)/eco2_target.log \
	  || { cat $(ECO2_LOGS)/eco2_target.log; exit 1; }
	@$(finish)
	@tail -n 1 $(ECO2_LOGS)/eco2_target.log

eco2-target: $(ECO2_REPORTS)/eco2_target.txt

eco2: eco2-target
	$(MAKE_125) eco2-build

# ----------------------------------------------------------------------------
# Release 2.1 views
# ----------------------------------------------------------------------------
# The set of release 2.0, from the ECO's database, with the grade's
# constraints and release 1.2's shift constraints.
ECO2_VIEWS := $(ECO2_BUILD)/views

$(ECO2_STAMPS)/10_views: $(ECO2_STAMPS)/eco2_final FORCE
	$(eco2_release)
	@$(call view_stamp,$(SDC_SHIFT),VIEW_MODELS)

$(ECO2_VIEWS)/$(DESIGN_NAME).shift.sdc: private LOGS := $(ECO2_LOGS)
$(ECO2_VIEWS)/$(DESIGN_NAME).shift.sdc: $(ECO2_STAMPS)/10_views $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.gds
	$(call write_views,$(ECO2_BUILD),$(SDC_SHIFT),$(VIEW_MODELS))

eco2-views: $(ECO2_VIEWS)/$(DESIGN_NAME).shift.sdc

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEWS      := $(BUILD)/views
ECO1_VIEWS := $(ECO1_BUILD)/views

# Timing models of a release, as mode:library prefix. Release 1.0 models the
# functional mode only, under the names that it was handed off with.
VIEW_MODELS      ?= func:$(DESIGN_NAME)
ECO1_VIEW_MODELS := func:$(DESIGN_NAME)_func shift:$(DESIGN_NAME)_shift

view_check = $(OPENROAD_PY) flow/check_views.py $(1) $(2)/final.odb $(3)
view_stamp = $(call stamp,$< flow/views.tcl flow/check_views.py flow/check_views.tcl \
               $(SDC_COMMON) $(SDC_FLOW) $(1),FILL_CELLS $(2))

# Arguments: build folder, shift constraints, timing models. The models are
# written from copies of the constraints without the driving cell, each
# corner and mode in a session of its own. The copies source the project's
# helpers, so they are kept outside the views. The shift constraints are the
# last view written, so they stand for the whole set, and a failed read-back
# check removes them.
define write_views
@rm -rf $(1)/views $(1)/view_sdc
@mkdir -p $(1)/views $(1)/view_sdc
@sed '/set_driving_cell/d' $(SDC_COMMON) > $(1)/view_sdc/$(notdir $(SDC_COMMON))
@cp $(SDC_FLOW) $(1)/view_sdc/$(DESIGN_NAME).func.sdc
@cp $(2) $(1)/view_sdc/$(DESIGN_NAME).shift.sdc
@cp $(1)/final.gds $(1)/views/$(DESIGN_NAME).gds
@for corner in slow typ fast; do cp $(1)/final_$$corner.spef $(1)/views/$(DESIGN_NAME)_$$corner.spef; done
@for model in $(3); do \
  for corner in slow typ fast; do \
    $(call run,VIEW_MODE=$${model%%:*} VIEW_CORNER=$$corner VIEW_LIBRARY=$${model#*:}_$$corner \
      BUILD_DIR=$(1) VIEW_DIR=$(1)/views VIEW_SDC=$(1)/view_sdc/$(DESIGN_NAME).$${model%%:*}.sdc \
      $(OPENROAD) flow/views.tcl,10_views_$${model%%:*}_$$corner); \
  done; \
done
@for mode in func:$(SDC_FLOW) shift:$(2); do \
  $(call run,VIEW_MODE=$${mode%%:*} VIEW_CORNER=slow BUILD_DIR=$(1) VIEW_DIR=$(1)/views \
    VIEW_MODE_SDC=$${mode#*:} $(OPENROAD) flow/views.tcl,10_views_$${mode%%:*}_sdc); \
done
@$(call run,$(call view_check,$(1)/views,$(1),$(3)),10_views_check)
@grep -E "^views check" $(LOGS)/10_views_check.log
@ls $(1)/views
endef

$(STAMPS)/10_views: $(STAMPS)/9_final FORCE
	@$(call view_stamp,$(SDC_SHIFT),VIEW_MODELS)

$(VIEWS)/$(DESIGN_NAME).shift.sdc: $(STAMPS)/10_views $(BUILD)/final.odb $(BUILD)/final.gds
	$(call write_views,$(BUILD),$(SDC_SHIFT),$(VIEW_MODELS))

$(ECO1_BUILD)/stamps/10_views: $(ECO1_BUILD)/stamps/eco1_final FORCE
	@$(call view_stamp,$(SDC_ECO1_SHIFT),ECO1_VIEW_MODELS)

$(ECO1_VIEWS)/$(DESIGN_NAME).shift.sdc: private LOGS := $(ECO1_BUILD)/logs
$(ECO1_VIEWS)/$(DESIGN_NAME).shift.sdc: $(ECO1_BUILD)/stamps/10_views $(ECO1_BUILD)/final.odb \
                                        $(ECO1_BUILD)/final.gds
	$(call write_views,$(ECO1_BUILD),$(SDC_ECO1_SHIFT),$(ECO1_VIEW_MODELS))

# Release 1.1 is the ECO's database, so make views also builds the ECO.
# Release 1.2's views are those of its own build folder.
views-1v0: $(VIEWS)/$(DESIGN_NAME).shift.sdc
views-eco1: $(ECO1_VIEWS)/$(DESIGN_NAME).shift.sdc
views-1v2:
	$(MAKE_1V2) release-views
views-125:
	$(MAKE_125) release-views
release-views: $(VIEWS)/$(DESIGN_NAME).shift.sdc
views-eco2: eco2
	$(MAKE_125) eco2-views
views: views-1v0 views-eco1 views-1v2 views-125 views-eco2 views-3v0 views-3v1 views-w1k

# Each damaged copy of the views must fail the read-back check with the
# expected message, and the intact copy must pass. The test reads the views
# as they stand, so it never starts a layout build. Release 1.1's views are
# tested with SELFTEST_BUILD=$(ECO1_BUILD).
SELFTEST_BUILD  ?= $(BUILD)
SELFTEST_MODELS := $(if $(filter $(ECO1_BUILD),$(SELFTEST_BUILD)),$(ECO1_VIEW_MODELS),$(VIEW_MODELS))
damaged_views    = $(call view_check,$(CHECKS)/views/$(1),$(SELFTEST_BUILD),$(SELFTEST_MODELS))

views-selftest: CHECKS := $(SELFTEST_BUILD)/checks
views-selftest:
	@test -f $(SELFTEST_BUILD)/views/$(DESIGN_NAME).shift.sdc \
	  || { echo "[ERROR FLOW] no checked views in $(SELFTEST_BUILD)/views"; exit 1; }
	@rm -rf $(CHECKS)/views
	@python3 flow/check_views_damage.py $(SELFTEST_BUILD)/views $(CHECKS)/views $(DESIGN_NAME) $(SELFTEST_MODELS)
	@$(call damaged_views,intact) > $(CHECKS)/views_intact.log 2>&1 \
	  || { tail -n 30 $(CHECKS)/views_intact.log; exit 1; }
	@echo "selftest views_intact: passes"
	@$(call expect_fail,$(call damaged_views,gds_truncated),views_gds_truncated,FAIL  gds)
	@$(call expect_fail,$(call damaged_views,netlist_without_supplies),views_netlist_without_supplies,FAIL  netlists)
	@$(call expect_fail,$(call damaged_views,lef_pin_dropped),views_lef_pin_dropped,$(DESIGN_NAME).lef: out_valid missing)
	@$(call expect_fail,$(call damaged_views,lef_size_wrong),views_lef_size_wrong,FAIL  lef parse)
	@$(call expect_fail,$(call damaged_views,lef_pin_wrong_edge),views_lef_pin_wrong_edge,FAIL  lef pin edges)
	@$(call expect_fail,$(call damaged_views,lef_pin_wrong_layer),views_lef_pin_wrong_layer,FAIL  lef pin layers)
	@$(call expect_fail,$(call damaged_views,lef_top_obstruction),views_lef_top_obstruction,obstruction on TopMetal2)
	@$(call expect_fail,$(call damaged_views,lef_supply_off_strap),views_lef_supply_off_strap,FAIL  lef supply pins)
	@$(call expect_fail,$(call damaged_views,liberty_port_dropped),views_liberty_port_dropped,FAIL  liberty ports)
	@$(call expect_fail,$(call damaged_views,liberty_slow_as_fast),views_liberty_slow_as_fast,FAIL  liberty corners)
	@$(call expect_fail,$(call damaged_views,liberty_cell_area),views_liberty_cell_area,FAIL  liberty area)
	@$(call expect_fail,$(call damaged_views,liberty_supply_as_pin),views_liberty_supply_as_pin,FAIL  liberty supplies)
	@$(call expect_fail,$(call damaged_views,sdc_unknown_pin),views_sdc_unknown_pin,FAIL  sdc names)
	@$(call expect_fail,$(call damaged_views,sdc_sourced_helper),views_sdc_sourced_helper,FAIL  sdc text)
	@$(call expect_fail,$(call damaged_views,sdc_ends_session),views_sdc_ends_session,FAIL  timer)
	@$(call expect_fail,$(call damaged_views,spef_missing),views_spef_missing,FAIL  files)
ifneq ($(filter shift:%,$(SELFTEST_MODELS)),)
	@$(call expect_fail,$(call damaged_views,liberty_shift_from_func),views_liberty_shift_from_func,FAIL  liberty scan arcs)
	@$(call expect_fail,$(call damaged_views,liberty_shift_slow_as_fast),views_liberty_shift_slow_as_fast,FAIL  liberty corners)
	@$(call expect_fail,$(call damaged_views,liberty_shift_missing),views_liberty_shift_missing,FAIL  files)
	@$(call expect_fail,$(call damaged_views,sdc_shift_unknown_port),views_sdc_shift_unknown_port,FAIL  sdc names)
endif

# ----------------------------------------------------------------------------
# Reports on the final database
# ----------------------------------------------------------------------------
# They only read the build folder and rebuild nothing, so they also serve a
# build made elsewhere (BUILD=<folder> AREA_REPORT=<file>).
AREA_REPORT ?= $(REPORT_DIR)/area_growth.txt
PIN_REPORT  ?= $(REPORT_DIR)/pins.txt

LEVELS_REPORT ?= $(REPORT_DIR)/clock_levels

.PHONY: area-report pin-report clock-levels clock-levels-selftest
clock-levels:
	@test -f $(BUILD)/final.odb || { echo "[ERROR FLOW] clock-levels reads $(BUILD)/final.odb"; exit 1; }
	@mkdir -p $(dir $(LEVELS_REPORT))
	@for corner in slow fast; do \
	  LEVELS_CORNER=$$corner LEVELS_INPUT=$(BUILD)/final.odb LEVELS_SPEF=$(BUILD)/final_$$corner.spef \
	    LEVELS_SDC=$(SDC_FLOW) LEVELS_REPORT=$(LEVELS_REPORT)_$$corner.txt $(OPENROAD) flow/clock_levels.tcl \
	    > $(LEVELS_REPORT)_$$corner.log 2>&1 || { tail -n 20 $(LEVELS_REPORT)_$$corner.log; exit 1; }; \
	  cat $(LEVELS_REPORT)_$$corner.txt; \
	done

# The level report must fail on a database whose tree is not the tree
# builder's of release 1.2 on: release 1.0's final database.
clock-levels-selftest:
	@test -f build/$(DESIGN_NAME)/final.odb || { echo "[ERROR FLOW] clock-levels-selftest reads build/$(DESIGN_NAME)/final.odb"; exit 1; }
	@mkdir -p $(CHECKS)
	@$(call expect_fail,LEVELS_CORNER=slow LEVELS_INPUT=build/$(DESIGN_NAME)/final.odb \
	  LEVELS_SPEF=build/$(DESIGN_NAME)/final_slow.spef LEVELS_SDC=$(SDC_FLOW) LEVELS_REPORT=$(CHECKS)/clock_levels_1v0.txt \
	  $(OPENROAD) flow/clock_levels.tcl,clock_levels_stock_tree,FAIL clock levels: no clock tree cells)
area-report:
	@test -f $(BUILD)/final.odb -a -f $(BUILD)/1_synth.v \
	  || { echo "[ERROR FLOW] area-report reads $(BUILD)/final.odb and $(BUILD)/1_synth.v"; exit 1; }
	@mkdir -p $(dir $(AREA_REPORT))
	$(OPENROAD_PY) flow/report_area.py $(BUILD)/final.odb $(BUILD)/1_synth.v $(AREA_REPORT)

pin-report:
	@test -f $(BUILD)/final.odb || { echo "[ERROR FLOW] pin-report reads $(BUILD)/final.odb"; exit 1; }
	@mkdir -p $(dir $(PIN_REPORT))
	$(OPENROAD_PY) flow/report_pins.py $(BUILD)/final.odb $(PIN_REPORT)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# make signoff builds the two delivered layouts, release 3.1 and W1K release
# 1.2, from synthesis on and signs each off with the project's own checks.
# The grade's floorplan, whose ports and pin order both keep, is built first
# as their frozen start. Every check runs, and the target fails after the
# last one if any of them failed. The per-release targets below also sign
# off the earlier releases where their build folders exist.
SIGNOFF_OUT      := build/signoff/$(DESIGN_NAME)
SIGNOFF_LOG      := $(LOGS)/signoff
ECO1_SIGNOFF_OUT := build/signoff/$(DESIGN_NAME)-eco1
ECO1_SIGNOFF_LOG := $(ECO1_LOGS)/signoff
SIGNOFF_OUT_1V2  := build/signoff/$(DESIGN_NAME)-1v2
SIGNOFF_1V2_LOG  := build/signoff_1v2.log
SIGNOFF_OUT_125  := build/signoff/$(DESIGN_NAME)-125
SIGNOFF_125_LOG  := build/signoff_125.log

# The derivative is built and signed off at 8 threads beside release 3.1
# at 6. Two sign-offs at once stay well within the 48 GB machine (run S14
# had three). The peak memory in use is logged in build/signoff_memory.log.
STATUS_FILES := build/release_w1k.status build/signoff_w1k.status

# A release named in SIGNOFF_RECORD (3v1, w1k) is signed off with --record,
# which writes its figures to runs/signoff.csv in place of comparing them.
# A new layout needs this once, since the record check compares with the
# figures of the layout before it.
SIGNOFF_RECORD ?=
record_flag     = $(if $(filter $(1),$(SIGNOFF_RECORD)),SIGNOFF_FLAGS=--record)

signoff:
	@test "$(BUILD)" = build/$(DESIGN_NAME) || { echo "[ERROR FLOW] sign-off reads build/$(DESIGN_NAME)"; exit 1; }
	rm -rf $(BUILD_125) $(BUILD_3V1) $(BUILD_W1K) build/release_3v1.log build/release_w1k.log build/frozen_start.log \
	  $(SIGNOFF_3V1_LOG) $(SIGNOFF_W1K_LOG) $(STATUS_FILES) build/signoff_memory.log
	@mkdir -p build
	@touch build/signoff.running; bash scripts/memory_peak.sh build/signoff.running build/signoff_memory.log & \
	start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory repair-source w1k-source > build/sources.log 2>&1 || { cat build/sources.log; exit 1; }; \
	$(MAKE_125) $(BUILD_125)/2_floorplan.odb > build/frozen_start.log 2>&1 || { tail -n 20 build/frozen_start.log; exit 1; }; \
	{ $(MAKE) --no-print-directory release-w1k > build/release_w1k.log 2>&1; echo $$? > build/release_w1k.status; \
	  $(MAKE_W1K) signoff-checks-w1k $(call record_flag,w1k) > $(SIGNOFF_W1K_LOG) 2>&1; \
	  echo $$? > build/signoff_w1k.status; } & w1k_line=$$!; \
	$(MAKE) --no-print-directory release-3v1 > build/release_3v1.log 2>&1 || failed="$$failed release-3.1-build"; \
	tail -n 5 build/release_3v1.log; \
	$(MAKE_3V1) signoff-checks-3v1 $(call record_flag,3v1) > $(SIGNOFF_3V1_LOG) 2>&1 || failed="$$failed release-3.1"; \
	cat $(SIGNOFF_3V1_LOG); \
	wait $$w1k_line; \
	[ "$$(cat build/release_w1k.status)" = 0 ] || failed="$$failed w1k-build"; \
	tail -n 5 build/release_w1k.log; \
	[ "$$(cat build/signoff_w1k.status)" = 0 ] || failed="$$failed w1k"; \
	cat $(SIGNOFF_W1K_LOG); \
	rm -f build/signoff.running; sleep 11; \
	tail -n 1 build/signoff_memory.log; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL ($$failed )"; exit 1; fi; \
	echo "make signoff: PASS for release 3.1 and W1K release 1.2"

# Sign-off of one database and the project's own checks of it: a shift
# simulation through every chain, the floorplan and scan targets, the
# window-advance loop and the clock reports of both modes. The own checks
# run as check NAME COMMAND, and a check that is meant to fail as
# check_fails NAME MESSAGE COMMAND.
# $(1) configuration, $(2) build folder, $(3) sign-off output, $(4) log
# folder, $(5) shift constraints, $(6) release, $(7) checks of its own.
# SIGNOFF_FLAGS=--record on the command line also writes sign-off's record.
SIGNOFF_FLAGS ?=

define signoff_checks
	@grep -q '^odb *= *"$(2)/final.odb"' signoff/$(1).toml \
	  || { echo "[ERROR FLOW] signoff/$(1).toml does not sign off $(2)"; exit 1; }
	@mkdir -p $(4)
	@failed=""; \
	check() { local name=$$1; shift; "$$@" > $(4)/$$name.log 2>&1 || failed="$$failed $$name"; \
	  tail -n 1 $(4)/$$name.log; }; \
	check_fails() { local name=$$1 message=$$2; shift 2; \
	  if "$$@" > $(4)/$$name.log 2>&1; then failed="$$failed $$name"; echo "$$name: passed, but must fail"; \
	  elif ! grep -q "$$message" $(4)/$$name.log; then failed="$$failed $$name"; echo "$$name: failed without '$$message'"; \
	  else echo "$$name: fails as expected ($$(tail -n 1 $(4)/$$name.log | cut -c1-120))"; fi; }; \
	signoff run signoff/$(1).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(3) > $(4)/signoff.log 2>&1 \
	  || failed="$$failed signoff"; \
	tail -n 3 $(4)/signoff.log; \
	check scan_shift bash scripts/scan_shift_sim.sh $(2)/final.odb $(BUILD)/reports/scan_chains.txt; \
	check flow_check $(call flow_check,$(2)/final.odb); \
	check window_loop bash scripts/report_window_loop.sh $(2)/final.odb $(SDC_FLOW); \
	$(7) \
	for mode in $(SDC_FLOW) $(5); do \
	  for corner in slow typ fast; do \
	    tag=$$(basename $$mode .sdc | sed 's/.*\.//')_$$corner; \
	    CLOCK_CORNER=$$corner CLOCK_INPUT=$(2)/final.odb CLOCK_SDC=$$mode \
	      CLOCK_SPEF=$(2)/final_$$corner.spef CLOCK_REPORT=$(4)/clock_$$tag.txt \
	      $(OPENROAD) flow/clock_report.tcl > $(4)/clock_$$tag.log 2>&1 || failed="$$failed clock_$$tag"; \
	    cat $(4)/clock_$$tag.txt; \
	  done; \
	done; \
	python3 scripts/record_run.py $(3)/report.json $(2) runs/signoff_runs.csv $(6); \
	if [ -n "$$failed" ]; then echo "make signoff-checks $(6): FAIL ($$failed )"; exit 1; fi; \
	echo "make signoff-checks $(6): PASS"
endef

# The checks alone, on the databases that the build folders hold. The four-
# state check reads the RTL, so it runs with release 1.0 only. The scan
# enable report must pass on the ECO's database and fail on release 1.0's.
signoff-checks:
	$(call signoff_checks,$(DESIGN_NAME),$(BUILD),$(SIGNOFF_OUT),$(SIGNOFF_LOG),$(SDC_SHIFT),1.0,\
	  check x_check bash tb/run_x_check.sh;)

signoff-checks-eco1:
	$(call signoff_checks,$(DESIGN_NAME)_eco1,$(ECO1_BUILD),$(ECO1_SIGNOFF_OUT),$(ECO1_SIGNOFF_LOG),$(SDC_ECO1_SHIFT),eco1,\
	  check scan_enable bash scripts/report_scan_enable.sh $(ECO1_BUILD)/final.odb; \
	  check_fails scan_enable_1v0 "FAIL .insertion" bash scripts/report_scan_enable.sh $(BUILD)/final.odb;)

# Release 1.2 adds the spare cell report and the power split, which must
# account for the whole of sign-off's workload power.
signoff-checks-1v2:
	@test "$(BUILD)" = $(BUILD_1V2) || { echo "[ERROR FLOW] run as make FLOW_RELEASE=1v2 signoff-checks-1v2"; exit 1; }
	$(call signoff_checks,$(DESIGN_NAME)_1v2,$(BUILD),$(SIGNOFF_OUT_1V2),$(LOGS)/signoff,$(SDC_SHIFT),1.2,\
	  check scan_enable bash scripts/report_scan_enable.sh $(BUILD)/final.odb $(SDC_SHIFT); \
	  check spares $(OPENROAD_PY) scripts/report_spares.py $(BUILD)/final.odb; \
	  check power_split $(OPENROAD_PY) flow/report_power_split.py $(BUILD)/final.odb $(SIGNOFF_OUT_1V2) \
	    $(REPORT_DIR)/power_split.txt;)

# The grade adds the path class report, and runs the four-state check on its
# final netlist, since its RTL is release 1.0's.
signoff-checks-125:
	@test "$(BUILD)" = $(BUILD_125) || { echo "[ERROR FLOW] run as make FLOW_RELEASE=125 signoff-checks-125"; exit 1; }
	$(call signoff_checks,$(DESIGN_NAME)_125,$(BUILD),$(SIGNOFF_OUT_125),$(LOGS)/signoff,$(SDC_SHIFT),125,\
	  check scan_enable bash scripts/report_scan_enable.sh $(BUILD)/final.odb $(SDC_SHIFT); \
	  check spares $(OPENROAD_PY) scripts/report_spares.py $(BUILD)/final.odb; \
	  check power_split $(OPENROAD_PY) flow/report_power_split.py $(BUILD)/final.odb $(SIGNOFF_OUT_125) \
	    $(REPORT_DIR)/power_split.txt; \
	  check path_classes bash scripts/report_path_classes.sh $(BUILD)/final.odb $(SDC_FLOW); \
	  check x_check_netlist env X_CHECK_DIR=$(BUILD)/x_check bash tb/run_x_check.sh $(BUILD)/final.v;)

# Release 2.1 adds the mask list against release 2.0 and the timing of the
# paths through its changed nets, and takes the used spares to the spare
# report. Its four-state check runs on its final netlist.
ECO2_SIGNOFF_OUT := build/signoff/$(DESIGN_NAME)-eco2
ECO2_SIGNOFF_LOG := build/signoff_eco2.log
eco2_timing       = env ECO2_TIMING_LIBS="$(LIB_$(1))" ECO2_TIMING_INPUT=$(ECO2_BUILD)/final.odb \
                    ECO2_TIMING_SPEF=$(ECO2_BUILD)/final_$(2).spef ECO2_TIMING_SDC=$(SDC_FLOW) ECO2_TIMING_CORNER=$(2) \
                    $(OPENROAD) flow/eco2_timing.tcl

signoff-checks-eco2:
	$(eco2_release)
	$(call signoff_checks,$(DESIGN_NAME)_eco2,$(ECO2_BUILD),$(ECO2_SIGNOFF_OUT),$(ECO2_LOGS)/signoff,$(SDC_SHIFT),eco2,\
	  check scan_enable bash scripts/report_scan_enable.sh $(ECO2_BUILD)/final.odb $(SDC_SHIFT); \
	  check spares $(OPENROAD_PY) scripts/report_spares.py $(ECO2_BUILD)/final.odb $(ECO2_REPORTS)/eco2_used_spares.txt; \
	  check power_split $(OPENROAD_PY) flow/report_power_split.py $(ECO2_BUILD)/final.odb $(ECO2_SIGNOFF_OUT) \
	    $(ECO2_REPORTS)/power_split.txt; \
	  check path_classes bash scripts/report_path_classes.sh $(ECO2_BUILD)/final.odb $(SDC_FLOW); \
	  check x_check_netlist env X_CHECK_DIR=$(ECO2_BUILD)/x_check bash tb/run_x_check.sh $(ECO2_BUILD)/final.v; \
	  check masks $(call compare_masks,$(ECO2_MASKS_OLD),$(ECO2_MASKS_NEW),$(ECO2_MASKS)); \
	  check eco2_timing_slow $(call eco2_timing,SLOW,slow); \
	  check eco2_timing_fast $(call eco2_timing,FAST,fast);)

# Release 3.0 runs the grade's own checks, compares its netlist with
# release 2.1's, and adds the area report. Its four-state check runs on its
# final netlist.
SIGNOFF_OUT_3V0 := build/signoff/$(DESIGN_NAME)-3v0
SIGNOFF_3V0_LOG := build/signoff_3v0.log

signoff-checks-3v0:
	@test "$(BUILD)" = $(BUILD_3V0) || { echo "[ERROR FLOW] run as make FLOW_RELEASE=3v0 signoff-checks-3v0"; exit 1; }
	$(call signoff_checks,$(DESIGN_NAME)_3v0,$(BUILD),$(SIGNOFF_OUT_3V0),$(LOGS)/signoff,$(SDC_SHIFT),3v0,\
	  check netlist_2v1 cmp $(BUILD)/1_synth.v $(ECO2_BUILD)/1_synth.v; \
	  check scan_enable bash scripts/report_scan_enable.sh $(BUILD)/final.odb $(SDC_SHIFT); \
	  check spares $(OPENROAD_PY) scripts/report_spares.py $(BUILD)/final.odb; \
	  check power_split $(OPENROAD_PY) flow/report_power_split.py $(BUILD)/final.odb $(SIGNOFF_OUT_3V0) \
	    $(REPORT_DIR)/power_split.txt; \
	  check path_classes bash scripts/report_path_classes.sh $(BUILD)/final.odb $(SDC_FLOW); \
	  check x_check_netlist env X_CHECK_DIR=$(BUILD)/x_check bash tb/run_x_check.sh $(BUILD)/final.v; \
	  check area_report $(OPENROAD_PY) flow/report_area.py $(BUILD)/final.odb $(BUILD)/1_synth.v $(REPORT_DIR)/area.txt;)

# Release 3.1 runs release 3.0's own checks but the netlist comparison.
# Its four-state check runs on its final netlist.
SIGNOFF_OUT_3V1 := build/signoff/$(DESIGN_NAME)-3v1
SIGNOFF_3V1_LOG := build/signoff_3v1.log

signoff-checks-3v1:
	@test "$(BUILD)" = $(BUILD_3V1) || { echo "[ERROR FLOW] run as make FLOW_RELEASE=3v1 signoff-checks-3v1"; exit 1; }
	$(call signoff_checks,$(DESIGN_NAME)_3v1,$(BUILD),$(SIGNOFF_OUT_3V1),$(LOGS)/signoff,$(SDC_SHIFT),3v1,\
	  check scan_enable bash scripts/report_scan_enable.sh $(BUILD)/final.odb $(SDC_SHIFT); \
	  check spares $(OPENROAD_PY) scripts/report_spares.py $(BUILD)/final.odb; \
	  check power_split $(OPENROAD_PY) flow/report_power_split.py $(BUILD)/final.odb $(SIGNOFF_OUT_3V1) \
	    $(REPORT_DIR)/power_split.txt; \
	  check path_classes bash scripts/report_path_classes.sh $(BUILD)/final.odb $(SDC_FLOW); \
	  check x_check_netlist env X_CHECK_DIR=$(BUILD)/x_check bash tb/run_x_check.sh $(BUILD)/final.v; \
	  check area_report $(OPENROAD_PY) flow/report_area.py $(BUILD)/final.odb $(BUILD)/1_synth.v $(REPORT_DIR)/area.txt; \
	  check pins_3v0 python3 scripts/compare_lef_pins.py views/moura_pse_3v0.lef $(BUILD)/views/$(DESIGN_NAME).lef;)

# The pin comparison must fail on a copy of release 3.0's view with the
# clock pin moved by one track.
pins-selftest:
	@mkdir -p $(CHECKS)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  block = re.search(r"^  PIN clk$$.*?^  END clk$$", text, re.M | re.S).group(0); \
	  moved = re.sub(r"RECT +(\S+) (\S+) (\S+) ", lambda m: "RECT  %.2f %s %.2f " \
	    % (float(m.group(1)) + 0.48, m.group(2), float(m.group(3)) + 0.48), block, count=1); \
	  open(sys.argv[2], "w").write(text.replace(block, moved))' views/moura_pse_3v0.lef $(CHECKS)/pin_moved.lef
	@$(call expect_fail,python3 scripts/compare_lef_pins.py views/moura_pse_3v0.lef $(CHECKS)/pin_moved.lef,pin_moved,pin clk differs)

# The derivative runs release 3.0's own checks on its database, with its
# own scan shift bench and bank model (flow/release_w1k.mk) and its own
# four-state bench, whose script is called by absolute paths since it runs
# from the copy's root.
SIGNOFF_OUT_W1K := build/signoff/moura_pse_w1k
SIGNOFF_W1K_LOG := build/signoff_w1k.log

signoff-checks-w1k: $(FROZEN_START)
	@test "$(BUILD)" = $(BUILD_W1K) || { echo "[ERROR FLOW] run as make FLOW_RELEASE=w1k signoff-checks-w1k"; exit 1; }
	$(call signoff_checks,moura_pse_w1k,$(BUILD),$(SIGNOFF_OUT_W1K),$(LOGS)/signoff,$(SDC_SHIFT),w1k,\
	  check scan_enable bash scripts/report_scan_enable.sh $(BUILD)/final.odb $(SDC_SHIFT); \
	  check spares $(OPENROAD_PY) scripts/report_spares.py $(BUILD)/final.odb; \
	  check power_split $(OPENROAD_PY) flow/report_power_split.py $(BUILD)/final.odb $(SIGNOFF_OUT_W1K) \
	    $(REPORT_DIR)/power_split.txt; \
	  check path_classes bash scripts/report_path_classes.sh $(BUILD)/final.odb $(SDC_FLOW); \
	  check x_check_netlist env X_CHECK_DIR=$(abspath $(BUILD))/x_check bash $(W1K_SOURCE)/tb/run_x_check.sh \
	    $(abspath $(BUILD))/final.v; \
	  check area_report $(OPENROAD_PY) flow/report_area.py $(BUILD)/final.odb $(BUILD)/1_synth.v $(REPORT_DIR)/area.txt;)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_design = CHECK_INPUT=$(1) CHECK_SDC=$(2) CHECK_ENDPOINTS=$(CHECKS)/$(notdir $(2)).endpoints \
               $(if $(3),CHECK_LEGAL=$(3)) $(OPENROAD) flow/check_design.tcl

# An endpoint that neither mode times is unconstrained.
untimed      = comm -12 <(sort $(CHECKS)/$(notdir $(1)).endpoints) <(sort $(CHECKS)/$(notdir $(2)).endpoints) \
               > $(CHECKS)/untimed.txt; test ! -s $(CHECKS)/untimed.txt \
               || { echo "FAIL untimed endpoints in every mode:"; head $(CHECKS)/untimed.txt; exit 1; }
flow_check   = $(OPENROAD_PY) scripts/flow_check.py $(BUILD)/2_floorplan.odb $(1)

# The stitched design is checked in both modes, then its legalized copy is
# held to the floorplan and scan targets, and sign-off judges the constraints.
ci-flow: $(BUILD)/4_scan.odb
	@mkdir -p $(CHECKS)
	@$(call run,$(call check_design,4_scan.odb,$(SDC_FLOW),$(CHECKS)/4_legal.odb),ci_func)
	@grep -E "^(PASS|FAIL)" $(LOGS)/ci_func.log
	@$(call run,$(call check_design,4_scan.odb,$(SDC_SHIFT)),ci_shift)
	@grep -E "^(PASS|FAIL)" $(LOGS)/ci_shift.log
	@$(call untimed,$(SDC_FLOW),$(SDC_SHIFT))
	@echo "PASS every endpoint is timed in some mode"
	@$(call run,$(call flow_check,$(CHECKS)/4_legal.odb),ci_flow_check)
	@grep -E "^(PASS|FAIL)" $(LOGS)/ci_flow_check.log
	@$(MAKE) --no-print-directory ci-early

ci-early: $(BUILD)/4_scan.odb
	signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(NUM_THREADS) --early $(BUILD)/4_scan.odb

flow-check: $(BUILD)/5_place.odb
	$(call flow_check,$(BUILD)/5_place.odb)

# Each damaged copy must fail its check, and with the expected message.
expect_fail = { ( $(1) ) > $(CHECKS)/$(2).log 2>&1 && { echo "[ERROR FLOW] $(2) passed"; exit 1; }; \
                grep -q "$(3)" $(CHECKS)/$(2).log \
                  || { echo "[ERROR FLOW] $(2) failed without '$(3)'"; exit 1; }; \
                echo "selftest $(2): fails as expected"; }
damage      = $(OPENROAD_PY) flow/selftest_damage.py $(1) $(CHECKS)/4_legal.odb $(CHECKS)/$(1).odb \
              > $(CHECKS)/$(1).damage.log 2>&1 || { tail $(CHECKS)/$(1).damage.log; exit 1; }

flow-check-selftest: $(BUILD)/4_scan.odb
	@mkdir -p $(CHECKS)/sdc
	@$(call check_design,4_scan.odb,$(SDC_FLOW),$(CHECKS)/4_legal.odb) > $(CHECKS)/legal.log 2>&1 \
	  || { tail $(CHECKS)/legal.log; exit 1; }
	@$(call damage,bank_rotated)
	@$(call expect_fail,$(call flow_check,$(CHECKS)/bank_rotated.odb),bank_rotated,FAIL  bank orientation)
	@$(call damage,macro_off_grid)
	@$(call expect_fail,$(call flow_check,$(CHECKS)/macro_off_grid.odb),macro_off_grid,FAIL  macro on grid)
	@$(call damage,open_supply)
	@$(call expect_fail,$(call check_design,checks/open_supply.odb,$(SDC_FLOW)),open_supply,supply pins are on no net)
	@cp constraints/*.sdc $(CHECKS)/sdc/
	@echo 'set_false_path -from [get_ports no_such_port]' >> $(CHECKS)/sdc/moura_pse.common.sdc
	@$(call expect_fail,$(call check_design,4_scan.odb,$(CHECKS)/sdc/moura_pse.func.sdc),unmatched_name,FAIL constraints)
	@cp constraints/*.sdc $(CHECKS)/sdc/
	@sed -i '/src_ready/d' $(CHECKS)/sdc/moura_pse.common.sdc
	@$(call check_design,4_scan.odb,$(CHECKS)/sdc/moura_pse.func.sdc) > $(CHECKS)/untimed.func.log 2>&1 || true
	@$(call check_design,4_scan.odb,$(CHECKS)/sdc/moura_pse.shift.sdc) > $(CHECKS)/untimed.shift.log 2>&1 || true
	@$(call expect_fail,$(call untimed,$(CHECKS)/sdc/moura_pse.func.sdc,$(CHECKS)/sdc/moura_pse.shift.sdc),unconstrained,src_ready)

# The power split must fail on a table without the SRAMs' rows, whose sum
# then falls short of sign-off's total. It reads a finished sign-off run,
# POWER_SELFTEST_OUT, and starts no build.
POWER_SELFTEST_OUT ?= $(ECO1_SIGNOFF_OUT)
POWER_SELFTEST_ODB ?= $(ECO1_BUILD)/final.odb
.PHONY: power-split-selftest
power-split-selftest:
	@test -f $(POWER_SELFTEST_OUT)/power/instances.tsv -a -f $(POWER_SELFTEST_ODB) \
	  || { echo "[ERROR FLOW] no sign-off power table in $(POWER_SELFTEST_OUT)"; exit 1; }
	@rm -rf $(CHECKS)/power_split && mkdir -p $(CHECKS)/power_split/power
	@cp $(POWER_SELFTEST_OUT)/report.json $(CHECKS)/power_split/
	@cp $(POWER_SELFTEST_OUT)/power/clocks.log $(CHECKS)/power_split/power/
	@grep -v $$'\tRM_IHPSG13' $(POWER_SELFTEST_OUT)/power/instances.tsv > $(CHECKS)/power_split/power/instances.tsv
	@$(OPENROAD_PY) flow/report_power_split.py $(POWER_SELFTEST_ODB) $(POWER_SELFTEST_OUT) \
	  $(CHECKS)/power_split_intact.txt > $(CHECKS)/power_split_intact.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/power_split_intact.log; exit 1; }
	@echo "selftest power_split_intact: passes"
	@$(call expect_fail,$(OPENROAD_PY) flow/report_power_split.py $(POWER_SELFTEST_ODB) $(CHECKS)/power_split \
	  $(CHECKS)/power_split_damaged.txt,power_split_without_srams,FAIL the classes add up)

# The spare cell report must fail on a copy of release 1.2's final database
# without the cluster under the north edge's middle, which leaves cells out
# of reach.
.PHONY: spares-selftest
spares-selftest:
	@test "$(BUILD)" = $(BUILD_1V2) || { echo "[ERROR FLOW] run as make FLOW_RELEASE=1v2 spares-selftest"; exit 1; }
	@test -f $(BUILD)/final.odb || { echo "[ERROR FLOW] spares-selftest reads $(BUILD)/final.odb"; exit 1; }
	@mkdir -p $(CHECKS)
	@$(OPENROAD_PY) scripts/report_spares.py $(BUILD)/final.odb > $(CHECKS)/spares_intact.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/spares_intact.log; exit 1; }
	@echo "selftest spares_intact: passes"
	@$(OPENROAD_PY) scripts/report_spares_damage.py $(BUILD)/final.odb $(CHECKS)/spare_cluster_removed.odb \
	  spare_038 > $(CHECKS)/spare_cluster_removed.damage.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/spare_cluster_removed.damage.log; exit 1; }
	@$(call expect_fail,$(OPENROAD_PY) scripts/report_spares.py $(CHECKS)/spare_cluster_removed.odb,spares_cluster_removed,FAIL  reach)

# The window-advance loop and path class reports must refuse a copy of a
# final database in which one of the window gate's clones is renamed out of
# the pattern that finds its registers. WINDOW_SELFTEST_ODB is a final
# database with its slow-corner SPEF beside it.
WINDOW_SELFTEST_ODB  ?= $(BUILD)/final.odb
WINDOW_SELFTEST_GATE ?= u_window.u_window_gate.u_cell_clone_1
.PHONY: window-registers-selftest
window-registers-selftest:
	@test -f $(WINDOW_SELFTEST_ODB) || { echo "[ERROR FLOW] window-registers-selftest reads $(WINDOW_SELFTEST_ODB)"; exit 1; }
	@rm -rf $(CHECKS)/window_registers && mkdir -p $(CHECKS)/window_registers
	@$(OPENROAD_PY) scripts/window_registers_damage.py $(WINDOW_SELFTEST_ODB) $(CHECKS)/window_registers/final.odb \
	  $(WINDOW_SELFTEST_GATE) u_window.u_window_gate.renamed_gate > $(CHECKS)/window_registers.damage.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/window_registers.damage.log; exit 1; }
	@for corner in slow fast; do cp $(dir $(WINDOW_SELFTEST_ODB))final_$$corner.spef $(CHECKS)/window_registers/; done
	@$(call expect_fail,bash scripts/report_window_loop.sh $(CHECKS)/window_registers/final.odb \
	  $(SDC_FLOW),window_loop_gate_renamed,is in no set of the window block)
	@$(call expect_fail,bash scripts/report_path_classes.sh $(CHECKS)/window_registers/final.odb \
	  $(SDC_FLOW),path_classes_gate_renamed,is in no set of the window block)

# Window against its head_ready mutant as a full proof. The selftest holds
# head_ready at 1, which must fail the same proof at an output.
.PHONY: proofs proofs-selftest proofs-3v1 proofs-w1k
proofs:
	bash formal/head_ready/prove.sh lost PASS

proofs-selftest:
	bash formal/head_ready/prove.sh stuck FAIL

# The same proof on the windows of release 3.1 and the W1K derivative, which
# carry the staging-slot repair
proofs-3v1: repair-source
	HEAD_READY_SOURCE=$(REPAIR_SOURCE) bash formal/head_ready/prove.sh lost PASS

proofs-w1k: w1k-source
	HEAD_READY_SOURCE=$(W1K_SOURCE) bash formal/head_ready/prove.sh lost PASS

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# ECO 2 checks
# ----------------------------------------------------------------------------
include flow/eco2_bench.mk flow/eco2_masks.mk flow/eco2_spares.mk

# ----------------------------------------------------------------------------
# W1K derivative checks
# ----------------------------------------------------------------------------
include flow/w1k_mutants.mk
