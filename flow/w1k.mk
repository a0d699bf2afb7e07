# ============================================================================
# w1k.mk  Sources of the W1K derivative
# ============================================================================
# The derivative's sources are a copy of the frozen ones with ECO 2's
# patches and its own applied, and its cases are written by the copy's own
# model. Its design file names the copy.
BUILD_W1K   := build/moura_pse_w1k
W1K_SOURCE  := $(BUILD_W1K)/source
W1K_DESIGN  := design_w1k.json
W1K_PATCHES := $(ECO2_PATCHES) w1k/w1k_rtl.patch w1k/w1k_bench.patch repair/staging_w1k_rtl.patch \
               repair/staging_w1k_bench.patch repair/mesh_w1k_rtl.patch
W1K_STAMPS  := $(BUILD_W1K)/stamps

.PHONY: w1k-source w1k-model
$(W1K_STAMPS)/w1k_source: FORCE
	@$(call stamp,$(ECO2_FROZEN) $(W1K_PATCHES),)

$(W1K_SOURCE)/cases.log: $(W1K_STAMPS)/w1k_source
	@rm -rf $(W1K_SOURCE) && mkdir -p $(W1K_SOURCE)
	@cp -r rtl tb model tests $(W1K_SOURCE)/
	@find $(W1K_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(W1K_PATCHES); do \
	  patch -p1 -s -d $(W1K_SOURCE) --no-backup-if-mismatch < $$patch \
	    || { echo "[ERROR FLOW] $$patch does not apply"; rm -rf $(W1K_SOURCE); exit 1; }; \
	done
	@python3 $(W1K_SOURCE)/model/make_cases.py --out $(W1K_SOURCE)/tests/cases > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	@$(finish)
	@echo "w1k source: $(W1K_PATCHES) applied to a copy in $(W1K_SOURCE)"

w1k-source: $(W1K_SOURCE)/cases.log

# The model's own tests on the copy
w1k-model: $(W1K_SOURCE)/cases.log
	python3 -m pytest -q $(W1K_SOURCE)/tests/test_model.py

# The RTL against the model at LANES 7 and 8, each from a bench build of
# its own, since sign-off's bench runs the default of 6
.PHONY: w1k-lanes
w1k-lanes: $(W1K_SOURCE)/cases.log
	LANES_DESIGN=$(W1K_DESIGN) LANES_DIR=$(BUILD_W1K)/lanes bash $(W1K_SOURCE)/tb/run_lanes.sh

# Four-state check of the derivative's RTL with its own bench
.PHONY: w1k-x-check
w1k-x-check: $(W1K_SOURCE)/cases.log
	X_CHECK_DESIGN=$(W1K_DESIGN) X_CHECK_DIR=$(BUILD_W1K)/x_check_rtl bash $(W1K_SOURCE)/tb/run_x_check.sh

# ----------------------------------------------------------------------------
# Four-state check without the row fraction reset
# ----------------------------------------------------------------------------
# The four-state check must fail on the netlist of a copy without
# repair/mesh_w1k_rtl.patch, synthesized by the flow's own rule, with
# src_ready unknown once the first record is in.
UNRESET_W1K        := $(BUILD_W1K)/unreset
UNRESET_W1K_DESIGN := $(UNRESET_W1K)/design.json

.PHONY: mesh-reset-selftest
mesh-reset-selftest:
	@rm -rf $(UNRESET_W1K) && mkdir -p $(UNRESET_W1K)/source $(CHECKS)
	@cp -r rtl tb model tests $(UNRESET_W1K)/source/
	@for patch in $(filter-out repair/mesh_w1k_rtl.patch,$(W1K_PATCHES)); do \
	  patch -p1 -s -d $(UNRESET_W1K)/source --no-backup-if-mismatch < $$patch \
	    || { echo "[ERROR FLOW] $$patch does not apply"; exit 1; }; \
	done
	@python3 $(UNRESET_W1K)/source/model/make_cases.py --out $(UNRESET_W1K)/source/tests/cases \
	  > $(UNRESET_W1K)/cases.log 2>&1 || { cat $(UNRESET_W1K)/cases.log; exit 1; }
	@sed 's|$(W1K_SOURCE)/|$(UNRESET_W1K)/source/|' $(W1K_DESIGN) > $(UNRESET_W1K_DESIGN)
	@$(MAKE) --no-print-directory FLOW_RELEASE=w1k BUILD=$(UNRESET_W1K)/build DESIGN_JSON=$(UNRESET_W1K_DESIGN) synth \
	  > $(UNRESET_W1K)/synth.log 2>&1 || { tail -n 20 $(UNRESET_W1K)/synth.log; exit 1; }
	@$(call expect_fail,env X_CHECK_DIR=$(abspath $(UNRESET_W1K))/x_check bash $(UNRESET_W1K)/source/tb/run_x_check.sh \
	  $(abspath $(UNRESET_W1K))/build/1_synth.v,mesh_unreset_netlist,src_ready is x at)
