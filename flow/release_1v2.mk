# ============================================================================
# release_1v2.mk  Settings of release 1.2, the power recovery rebuild
# ============================================================================
# Release 1.2 rebuilds the same netlist in a build folder of its own. These
# settings override flow/config.mk where the release differs.
BUILD := $(BUILD_1V2)

# Release 1.2 is built beside release 1.0 at a thread count of its own, and
# its results repeat exactly only at a fixed count.
override NUM_THREADS := 6

# ----------------------------------------------------------------------------
# Constraints and hand-off views
# ----------------------------------------------------------------------------
export SDC_SHIFT = constraints/$(DESIGN_NAME)_1v2.shift.sdc
# The flow times scan_en at the shift period in place of release 1.0's
# false path (flow/load.tcl). The first stage that reads the constraints
# carries the setting in its stamp, and the later stages follow it.
export SE_SHIFT_PERIOD_NS = 50.0
SDC_SETTINGS = SE_SHIFT_PERIOD_NS
VIEW_MODELS     := func:$(DESIGN_NAME)_func shift:$(DESIGN_NAME)_shift

# ----------------------------------------------------------------------------
# Stages of release 1.2
# ----------------------------------------------------------------------------
# Shared tie cells and spare cells come between stitching and repair, and the
# scan enable tree after the clock tree, because the tree stage clones clock
# gates and each clone's test enable is a load of scan_en. Built before, the
# tree's leaf nets went over the fanout limit and were rebuffered by repair.
export REPAIR_INPUT   = 4_spares
export POST_CTS_INPUT = 6_se
SE_SETTINGS  = SCAN_ENABLE SE_TREE_LEVELS SE_ROOT_CELL SE_ROOT_FANOUT SE_ROOT_WIRE_UM SE_ROOT_INSET_UM

# ----------------------------------------------------------------------------
# Shared tie cells
# ----------------------------------------------------------------------------
# The tie cells carry no limit of their own, so Liberty's defaults hold at
# all three corners: a fanout of 8 and 0.3 pF. With CAP_MARGIN that leaves
# 240 fF. Eight loads of at most 5.4 fF (RESET_B at the fast corner) take
# 43 fF, and the remaining 197 fF cover 1,138 um of wire at 0.173 fF/um, a
# star of eight branches of 142 um. The radius is held to 30 um so that a
# constant net stays among its loads. On release 1.0's placement that gives
# 810 ties, where 15 um gives 1,914 and 60 um 655.
export TIE_MAX_FANOUT     = 8
export TIE_RADIUS_UM      = 30
TIE_SETTINGS = TIE_MAX_FANOUT TIE_RADIUS_UM TIEHI_CELL TIELO_CELL CAP_MARGIN

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Three rows of clusters over the 733.32 um core height give a row pitch of
# 244.4 um. A cell halfway between two rows is then 122.2 um from them, and
# the reach of 150 um less a margin of 10 um for legalization leaves
# 2 x sqrt(140^2 - 122.2^2) = 136.6 um at most between columns, so 25
# columns at 131.7 um. Clusters on a macro or its halo are moved off it.
export SPARE_PREFIX       = spare
export SPARE_MIX          = sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_inv_1:2 sg13g2_buf_1:1 \
                            sg13g2_mux2_1:1 sg13g2_a21oi_1:1 sg13g2_sdfrbpq_1:1
export SPARE_REACH_UM     = 150
export SPARE_MARGIN_UM    = 10
export SPARE_PITCH_X_UM   = 136
export SPARE_PITCH_Y_UM   = 245
export SPARE_CLUSTER_ROWS = 2
SPARE_SETTINGS = SPARE_PREFIX SPARE_MIX SPARE_REACH_UM SPARE_MARGIN_UM SPARE_PITCH_X_UM SPARE_PITCH_Y_UM \
                 SPARE_CLUSTER_ROWS TIELO_CELL TIEHI_CELL

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Every register sits below the same chain of cells: the root, the H-tree
# levels, a tap, a local buffer, its clock gate (or a stand-in buffer for the
# ungated registers), a trunk buffer and a leaf buffer. Each level starts at
# its smallest cell and is upsized where its loads see more than its slew.
CTS_SCRIPTS  = flow/clock_tree.py flow/flow_common.py
CTS_COMMAND  = $(OPENROAD_PY) flow/clock_tree.py $(BUILD)/6_cts.odb.tmp $(REPORT_DIR)/6_cts_tree.txt
CTS_SUMMARY  = ^clock tree (branches|buffers)
CTS_SETTINGS = CTS_INPUT CTS_MIN_LAYER CTS_SRAM_BUF MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS \
               $(sort $(filter CLOCK_TREE_%,$(.VARIABLES)))
export CTS_INPUT                 = 5_place
export CLOCK_TREE_LEAF_SIZE      = 8
export CLOCK_TREE_LEAF_SPAN_UM   = 180
export CLOCK_TREE_LEAF_CELLS     = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_TREE_TRUNK_FANOUT   = 8
export CLOCK_TREE_TRUNK_SPAN_UM  = 400
export CLOCK_TREE_TRUNK_CELLS    = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_TREE_STANDIN_CELLS  = sg13g2_buf_2 sg13g2_buf_4
export CLOCK_TREE_LOCAL_FANOUT   = 8
export CLOCK_TREE_LOCAL_CELLS    = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TREE_HTREE_LEVELS   = clk:4 ring_clk:0
export CLOCK_TREE_HTREE_CELLS    = sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TREE_SRAM_LEVELS_UP = 1
# Register clock pins must see at most 140 ps at the typical corner. The
# slow corner's slew is 1.5 times the typical one, and the routed estimate
# 1.15 times the placement estimate that sizing reads, so the leaves are
# sized to 160 ps there.
export CLOCK_TREE_LEAF_SLEW_NS   = 0.16
export CLOCK_TREE_SLEW_NS        = 0.12
