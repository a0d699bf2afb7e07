# ============================================================================
# release_3v0.mk  Settings of release 3.0, the area recovery rebuild
# ============================================================================
# Release 3.0 builds release 2.1's function and netlist again with the
# grade's flow, in an outline derived from 65% starting utilization. The
# settings of release 1.2 and of the grade are read first, and these
# override them where release 3.0 differs. Releases 1.0 to 2.1 never read
# this file.
BUILD := $(BUILD_3V0)

# Release 3.0 is built beside the other releases at a thread count of its
# own, and its results repeat exactly only at a fixed count.
override NUM_THREADS := 6

# ----------------------------------------------------------------------------
# Function and netlist
# ----------------------------------------------------------------------------
# Release 2.1's sources, as make eco2-source writes them, synthesized with
# the grade's settings. The netlist is byte for byte release 2.1's
# (build/moura_pse_eco2/1_synth.v), which the sign-off checks compare.
DESIGN_JSON := $(ECO2_DESIGN)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The rule of section 6.1 of the block specification at 65% in place of
# 52%. flow/outline_3v0.json holds the outline that make FLOW_RELEASE=3v0
# outline-3v0 derived from release 2.1's netlist by that rule, and fixes it
# from then on.
export CORE_UTILIZATION = 0.65
export CORE_OUTLINE     = flow/outline_3v0.json

# The bank row needs 2,871.96 um of the core's 2,945.28 um, with the least
# channel of 70 um. The remaining 73.32 um go to the channel, which holds
# the 68 south pins, their input registers and the only vertical route
# from those pins across the bank row: the channel's plan of 150 um is
# kept, cut to the room there is (143.04 um), and the side clearances
# between the outer banks and the core's edge fall to their least,
# the 10 um keep-out and 0.14 um. Nothing is placed or routed across the
# banks' outer ends: no pin lies there and the band above the row is
# reached over the banks on Metal5.
export CHANNEL_PLAN_UM  = 150

# ----------------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------------
# Global placement pads each cell by one site on each side and runs before
# tie sharing, with the read capture registers fixed. On release 2.1's
# netlist it sees about 877,000 um2 of cells on about 1,225,000 um2 of free
# rows, a ratio of 0.72, and about 0.75 with the buffers that repair adds
# at placement. The target density must lie above that ratio, or
# placement stops (GPL-0302), and leave the placer room to spread the
# clusters of the window and the lanes: 0.80 is the ratio with placement
# buffers and 0.05 of room. The stock 0.62 of flow/config.mk stays for
# releases 1.0 to 2.1.
export PLACE_DENSITY    = 0.80

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The core is 653.94 um high: three rows of clusters at 217.98 um (245 um
# allowed). A cell halfway between two rows is 109.0 um from them, and the
# reach of 150 um less 10 um for legalization leaves
# 2 x sqrt(140^2 - 109.0^2) = 175.7 um at most between columns. The
# column pitch of 136 um is kept, 22 columns at 133.9 um, so that an ECO
# finds as many clusters in a given area as in releases 1.2 to 2.1.
export SPARE_PITCH_X_UM = 136
export SPARE_PITCH_Y_UM = 245

# ----------------------------------------------------------------------------
# Outline derivation
# ----------------------------------------------------------------------------
# The floorplan script derives the outline from the netlist when its
# outline file is missing. make FLOW_RELEASE=3v0 outline-3v0 runs it so on
# release 2.1's netlist and writes flow/outline_3v0.json from its report.
OUTLINE_3V0_DERIVED := $(BUILD_3V0)/outline_derived

.PHONY: outline-3v0
outline-3v0: $(BUILD)/1_synth.v
	@mkdir -p $(OUTLINE_3V0_DERIVED)
	CORE_OUTLINE=$(OUTLINE_3V0_DERIVED)/none.json $(OPENROAD_PY) flow/floorplan.py $(BUILD)/1_synth.v \
	  $(OUTLINE_3V0_DERIVED)/2_floorplan.odb $(OUTLINE_3V0_DERIVED)/floorplan.json > $(OUTLINE_3V0_DERIVED)/floorplan.log 2>&1 \
	  || { tail -n 20 $(OUTLINE_3V0_DERIVED)/floorplan.log; exit 1; }
	python3 -c 'import json, sys; f = json.load(open(sys.argv[1])); \
	  assert f["outline"] == "derived from the netlist", f["outline"]; \
	  json.dump({"core_width_um": f["core_width_um"], "core_height_um": f["core_height_um"], \
	  "generated_by": "make FLOW_RELEASE=3v0 outline-3v0 (flow/floorplan.py at CORE_UTILIZATION $(CORE_UTILIZATION) on release 2.1 netlist)"}, \
	  open(sys.argv[2], "w"), indent=1); open(sys.argv[2], "a").write("\n")' \
	  $(OUTLINE_3V0_DERIVED)/floorplan.json flow/outline_3v0.json
	@grep -E "^(bank row|core_|die_|cell_area|macro_area|utilization|aspect|channel|side)" $(OUTLINE_3V0_DERIVED)/floorplan.log
	@cat flow/outline_3v0.json
