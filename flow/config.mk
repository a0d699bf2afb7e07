# ============================================================================
# config.mk  Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN_NAME        = moura_pse
export DESIGN_JSON       ?= design.json
export PLATFORM_DIR       = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR           = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export BANK_MACRO         = RM_IHPSG13_2P_512x32_c2_bm_bist
export MESH_MACRO         = RM_IHPSG13_1P_256x32_c2_bm_bist

export TECH_LEF           = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF             = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS         = $(SRAM_DIR)/lef/$(BANK_MACRO).lef \
                            $(SRAM_DIR)/lef/$(MESH_MACRO).lef

# The SRAMs have no view at -40 C, so the fast corner takes their -55 C view.
export LIB_SLOW           = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib \
                            $(SRAM_DIR)/lib/$(MESH_MACRO)_slow_1p08V_125C.lib
export LIB_FAST           = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                            $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib \
                            $(SRAM_DIR)/lib/$(MESH_MACRO)_fast_1p32V_m55C.lib

export LIB_TYP            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                            $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib \
                            $(SRAM_DIR)/lib/$(MESH_MACRO)_typ_1p20V_25C.lib

export SDC_FLOW           = constraints/moura_pse.func.sdc
export SDC_SHIFT          = constraints/moura_pse.shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# About 7.1 ns of the 8.51 ns period remain for logic and wire once
# uncertainty, derate, clock-to-output and scan-flop setup are taken. The
# ABC script of flow/synth.tcl has no {D} in it, so abc is handed this
# target but maps for the least delay without it: 6600 gives the same
# netlist byte for byte.
export SYNTH_TARGET_PS    = 7100
export ABC_DRIVER_CELL    = sg13g2_buf_4
export ABC_LOAD_FF        = 6
export TIEHI_CELL         = sg13g2_tiehi L_HI
export TIELO_CELL         = sg13g2_tielo L_LO
export BUFFER_CELL        = sg13g2_buf_1 A X
export DONT_USE_CELLS     = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                            sg13g2_dfrbp_2 sg13g2_antennanp

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION   = 0.52
export CORE_ASPECT        = 4.5
# The outline is derived from the netlist until RTL freeze. Once this file
# exists, its core_width_um and core_height_um fix it.
export CORE_OUTLINE       = flow/outline.json
export DIE_MARGIN_X_UM    = 10.08
export DIE_MARGIN_Y_UM    = 11.34
export BANK_GAP_UM        = 20
export CHANNEL_MIN_UM     = 70
export CHANNEL_PLAN_UM    = 150
export MACRO_HALO_UM      = 10
export MACRO_PIN_HALO_UM  = 4
export PIN_LAYER_NS       = Metal2
export PIN_LAYER_EW       = Metal3
export PINS_SOUTH         = src_data[0:31] src_valid clk rst_n src_ready src_data[32:63]
export PINS_NORTH         = out_data[0:31] out_valid out_ready out_data[32:63]
export PINS_WEST          = mesh_data[31:0] mesh_valid mesh_ready \
                            ring_clk ring_rst_n ring_in ring_shift ring_update ring_out
export PINS_EAST          = scan_in[0:8] scan_out[0:8] scan_en test_mode

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_ENABLE        = scan_en
export SCAN_IN            = scan_in
export SCAN_OUT           = scan_out
export SCAN_CHAINS        = clk:8 ring_clk:1
export SCAN_FLOP_MAP      = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 \
                            sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                            sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 \
                            sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_RAIL_WIDTH     = 0.44
export PDN_TM1_WIDTH      = 2.2
export PDN_TM1_PITCH      = 75.6
export PDN_TM1_OFFSET     = 13.6
export PDN_M5_WIDTH       = 2.0
export PDN_M5_SPACING     = 2.0
export PDN_M5_PITCH       = 30.0

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
export PLACE_DENSITY      = 0.62
export REPAIR_INPUT       = 4_scan
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
export SETUP_MARGIN       = 0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty holds every pin to a fanout of 8, so a leaf cluster takes 8 sinks
# at most. Trunks across the 3.3 mm core are rebuffered every 100 um.
# Named, the trunk and leaf buffers are smaller than the root's. Left to
# itself the tree builder put sg13g2_buf_16 everywhere, 2,443 of them, most
# leaves driving four flops or fewer.
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF         = sg13g2_buf_16
export CTS_TREE_BUF         = sg13g2_buf_8
export CTS_LEAF_BUF         = sg13g2_buf_4
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE     = 100
export CTS_MIN_LAYER        = Metal3
export CTS_SRAM_BUF         = sg13g2_buf_8
# The ungated registers are delayed to the gated ones (specification,
# section 4.5). 0 turns that off.
export CTS_BALANCE_GATED    = 1
# The flow's wire estimate is nominal at both corners, and sign-off's fast
# corner has minimum RC, so hold is repaired with some margin.
export CTS_HOLD_MARGIN      = 0.05
export POST_CTS_INPUT       = 6_cts

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Share of each layer's tracks held back from the global router. Metal2
# carries the pin access, so it keeps the most free.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Sign-off's slow corner takes 12% more wire capacitance than the flow's
# nominal estimate, so setup is repaired with some margin.
export GRT_SETUP_MARGIN      = 0.05
# The extracted slew and load of the long nets to the banks came out up to
# 35% above the global route estimate, so their repair keeps 40% in hand.
# That still left a few pins over, which the ECO stage repairs on the
# extracted database.
export GRT_SLEW_MARGIN       = 40
export GRT_CAP_MARGIN        = 40
# The SRAM inputs' slew limit of 0.595 ns at the slow corner, less the 20%
# slew margin, for the ECO's last check of the nets that it buffered.
export ECO_MACRO_SLEW_NS     = 0.476
export ANTENNA_CELL          = sg13g2_antennanp
export ANTENNA_MARGIN        = 20

# ----------------------------------------------------------------------------
# Detailed route and filler
# ----------------------------------------------------------------------------
export DRT_END_ITER          = 64
export DRT_ANTENNA_ROUNDS    = 2
# No decap cells, because they break Metal1 spacing beside some cells.
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES             = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
