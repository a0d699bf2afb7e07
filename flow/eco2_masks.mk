# ============================================================================
# eco2_masks.mk  ECO 2 checks
# ============================================================================

# ----------------------------------------------------------------------------
# Changed masks of release 2.1
# ----------------------------------------------------------------------------
# Release 2.1 may change metal and via masks only. The comparison reads both
# streams as they stand and builds neither, so a missing stream fails it.
ECO2_MASKS_OLD ?= $(BUILD_125)/final.gds
ECO2_MASKS_NEW ?= $(ECO2_BUILD)/final.gds
ECO2_MASKS     ?= $(ECO2_BUILD)/reports/masks.txt
compare_masks   = klayout -b -r scripts/compare_masks.py -rd old=$(1) -rd new=$(2) -rd report=$(3)

.PHONY: eco2-masks masks-selftest
eco2-masks:
	$(call compare_masks,$(ECO2_MASKS_OLD),$(ECO2_MASKS_NEW),$(ECO2_MASKS))

# The comparison must pass a stream against itself and fail a copy in which
# one Activ shape of one cell instance is moved by one grid step. The copy's
# Activ row must show a nonzero XOR area.
MASKS_SELFTEST_GDS ?= $(BUILD_125)/final.gds
MASKS_DAMAGED_ROW  := Activ.drawing  *1/0  *base  *differs  *0*\.*0*[1-9]
masks_damaged       = $(CHECKS)/masks_activ_moved

masks-selftest: CHECKS := $(ECO2_BUILD)/checks
masks-selftest:
	@test -f $(MASKS_SELFTEST_GDS) || { echo "[ERROR FLOW] masks-selftest reads $(MASKS_SELFTEST_GDS)"; exit 1; }
	@mkdir -p $(CHECKS)
	@$(call compare_masks,$(MASKS_SELFTEST_GDS),$(MASKS_SELFTEST_GDS),$(CHECKS)/masks_intact.txt) \
	  > $(CHECKS)/masks_intact.log 2>&1 || { tail -n 5 $(CHECKS)/masks_intact.log; exit 1; }
	@echo "selftest masks_intact: passes"
	@klayout -b -r scripts/compare_masks_damage.py -rd gds=$(MASKS_SELFTEST_GDS) -rd damaged=$(masks_damaged).gds \
	  > $(masks_damaged).damage.log 2>&1 || { tail -n 5 $(masks_damaged).damage.log; exit 1; }
	@$(call expect_fail,$(call compare_masks,$(MASKS_SELFTEST_GDS),$(masks_damaged).gds,$(masks_damaged).txt),masks_activ_moved,$(MASKS_DAMAGED_ROW))
