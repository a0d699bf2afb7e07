# ============================================================================
# repair.mk  Sources of release 3.1, the staging-slot repair
# ============================================================================
# Release 3.1's sources are a copy of the frozen ones with ECO 2's patches
# and the repair's applied, and its cases are written by the copy's own
# model. Its design file names the copy.
BUILD_3V1      := build/moura_pse_3v1
REPAIR_SOURCE  := $(BUILD_3V1)/source
REPAIR_DESIGN  := design_3v1.json
REPAIR_PATCHES := $(ECO2_PATCHES) repair/staging_rtl.patch repair/staging_bench.patch
REPAIR_STAMPS  := $(BUILD_3V1)/stamps

.PHONY: repair-source repair-model
$(REPAIR_STAMPS)/repair_source: FORCE
	@$(call stamp,$(ECO2_FROZEN) $(REPAIR_PATCHES),)

$(REPAIR_SOURCE)/cases.log: $(REPAIR_STAMPS)/repair_source
	@rm -rf $(REPAIR_SOURCE) && mkdir -p $(REPAIR_SOURCE)
	@cp -r rtl tb model tests $(REPAIR_SOURCE)/
	@find $(REPAIR_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(REPAIR_PATCHES); do \
	  patch -p1 -s -d $(REPAIR_SOURCE) --no-backup-if-mismatch < $$patch \
	    || { echo "[ERROR FLOW] $$patch does not apply"; rm -rf $(REPAIR_SOURCE); exit 1; }; \
	done
	@python3 $(REPAIR_SOURCE)/model/make_cases.py --out $(REPAIR_SOURCE)/tests/cases > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	@$(finish)
	@echo "repair source: $(REPAIR_PATCHES) applied to a copy in $(REPAIR_SOURCE)"

repair-source: $(REPAIR_SOURCE)/cases.log

# The model's own tests on the copy
repair-model: $(REPAIR_SOURCE)/cases.log
	python3 -m pytest -q $(REPAIR_SOURCE)/tests/test_model.py

# The RTL against the model at LANES 7 and 8, each from a bench build of
# its own, since sign-off's bench runs the default of 6
.PHONY: repair-lanes
repair-lanes: $(REPAIR_SOURCE)/cases.log
	LANES_DESIGN=$(REPAIR_DESIGN) LANES_DIR=$(BUILD_3V1)/lanes bash $(REPAIR_SOURCE)/tb/run_lanes.sh

# ----------------------------------------------------------------------------
# Staging cases before the repair
# ----------------------------------------------------------------------------
# The staging cases must fail on copies without the RTL repair: drift
# stops, also at LANES 8, and rotated and thinstrips give wrong beats, on the
# base engine and on the derivative.
UNMENDED          := $(BUILD_3V1)/unmended
UNMENDED_PATCHES  := $(filter-out repair/staging_rtl.patch,$(REPAIR_PATCHES))
UNMENDED_W1K      := $(filter-out repair/staging_w1k_rtl.patch,$(W1K_PATCHES))
UNMENDED_MESSAGES := "case rotated beat" "case thinstrips beat" "drift: no output beat" \
                     "lanes8_drift: no output beat"

.PHONY: repair-cases-selftest
repair-cases-selftest:
	@rm -rf $(UNMENDED) && mkdir -p $(UNMENDED)/base $(UNMENDED)/w1k
	@for copy in base w1k; do \
	  cp -r rtl tb model tests $(UNMENDED)/$$copy/; \
	  patches="$(UNMENDED_PATCHES)"; [ $$copy = w1k ] && patches="$(UNMENDED_W1K)"; \
	  for patch in $$patches; do \
	    patch -p1 -s -d $(UNMENDED)/$$copy --no-backup-if-mismatch < $$patch \
	      || { echo "[ERROR FLOW] $$patch does not apply"; exit 1; }; \
	  done; \
	done
	@failed=""; \
	for copy in base w1k; do \
	  if bash scripts/staging_cases.sh $(UNMENDED)/$$copy $(UNMENDED)/$$copy.work > $(UNMENDED)/$$copy.log 2>&1; then \
	    echo "selftest staging cases $$copy: passed, but must fail"; failed=1; continue; \
	  fi; \
	  for message in $(UNMENDED_MESSAGES); do \
	    grep -q "$$message" $(UNMENDED)/$$copy.log \
	      || { echo "selftest staging cases $$copy: failed without '$$message'"; failed=1; }; \
	  done; \
	  grep -E "^ERROR" $(UNMENDED)/$$copy.log | cut -c1-150; \
	done; \
	[ -z "$$failed" ] || exit 1; \
	echo "selftest staging cases: base and W1K copies without the repair fail as expected"
