# ============================================================================
# eco2_spares.mk  ECO 2 checks
# ============================================================================

# ----------------------------------------------------------------------------
# Spare report with used gates
# ----------------------------------------------------------------------------
# A copy of release 2.0 with two inverters of spare_038 wired in series into
# a functional net must pass the spare report with its list of used gates,
# and fail when the list leaves one out, names a gate that is still tied or
# names a tie.
SPARES_USED := $(ECO2_BUILD)/checks/spares_used
spares_used_report = $(OPENROAD_PY) scripts/report_spares.py $(SPARES_USED).odb $(SPARES_USED)_$(1).txt

.PHONY: spares-used-selftest
spares-used-selftest: CHECKS := $(ECO2_BUILD)/checks
spares-used-selftest:
	@test "$(BUILD)" = $(BUILD_125) || { echo "[ERROR FLOW] run as make FLOW_RELEASE=125 spares-used-selftest"; exit 1; }
	@test -f $(BUILD)/final.odb || { echo "[ERROR FLOW] spares-used-selftest reads $(BUILD)/final.odb"; exit 1; }
	@mkdir -p $(CHECKS)
	@$(OPENROAD_PY) scripts/report_spares_used_damage.py $(BUILD)/final.odb $(SPARES_USED).odb \
	  $(SPARES_USED)_listed.txt spare_038 > $(SPARES_USED).damage.log 2>&1 \
	  || { tail -n 5 $(SPARES_USED).damage.log; exit 1; }
	@grep "^used " $(SPARES_USED).damage.log
	@$(call spares_used_report,listed) > $(SPARES_USED)_listed.log 2>&1 \
	  || { tail -n 5 $(SPARES_USED)_listed.log; exit 1; }
	@echo "selftest spares_used_listed: passes"
	@grep -m 1 -v -e "^#" -e "^$$" $(SPARES_USED)_listed.txt > $(SPARES_USED)_left_out.txt
	@$(call expect_fail,$(call spares_used_report,left_out),spares_used_left_out,FAIL  tied inputs)
	@{ cat $(SPARES_USED)_listed.txt; echo spare_038_nand2_1_0; } > $(SPARES_USED)_still_tied.txt
	@$(call expect_fail,$(call spares_used_report,still_tied),spares_used_still_tied,FAIL  used gates)
	@{ cat $(SPARES_USED)_listed.txt; echo spare_038_tie_0; } > $(SPARES_USED)_tie.txt
	@$(call expect_fail,$(call spares_used_report,tie),spares_used_tie,FAIL  used list)
