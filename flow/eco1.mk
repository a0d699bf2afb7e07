# ============================================================================
# eco1.mk  Settings of ECO 1, the timed scan enable tree
# ============================================================================
ECO1_BUILD     := build/$(DESIGN_NAME)_eco1
SDC_ECO1_SHIFT := constraints/$(DESIGN_NAME)_eco1.shift.sdc

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Levels from the loads up, each as cell:fanout:longest net half-perimeter
# in um, and the root beside the port. Liberty limits every pin to a fanout
# of 8. The net bounds keep the slew at each level's loads under a fifth of
# the cells' 2.5 ns limit at the slow corner.
export SE_TREE_LEVELS   = sg13g2_buf_2:8:300 sg13g2_buf_4:8:500 \
                          sg13g2_buf_8:8:1000 sg13g2_buf_16:8:2200
export SE_ROOT_CELL     = sg13g2_buf_16
export SE_ROOT_FANOUT   = 8
export SE_ROOT_WIRE_UM  = 3000
export SE_ROOT_INSET_UM = 20

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Insertion from the port to the farthest load at the slow corner, 10% of
# the 50 ns shift period
export SE_INSERTION_MAX_NS = 5.0
