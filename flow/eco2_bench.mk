# ============================================================================
# eco2_bench.mk  ECO 2 checks
# ============================================================================

# ----------------------------------------------------------------------------
# Load qualifier of the right-edge term
# ----------------------------------------------------------------------------
# The reset_core run must fail on a second copy of release 2.1's sources
# whose right-edge term of range_error has lost its c_load qualifier, and
# pass on the copy itself. The kit's clock gate model is a sequential UDP
# that Verilator does not read, so the benches take a latch model of it.
ECO2_CHECKS       := $(ECO2_BUILD)/checks
ECO2_FAULT_SOURCE := $(ECO2_BUILD)/fault_source
ECO2_FAULT_PATCH  := eco/faults/eco2_no_load_qualifier.patch
ECO2_SRAM_MODELS  := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_, \
                       2P_core_behavioral_bm_bist_ideal.v 2P_512x32_c2_bm_bist.v \
                       1P_core_behavioral_bm_bist.v 1P_256x32_c2_bm_bist.v)
ECO2_RTL           = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_QUALIFIER    := $(ECO2_CHECKS)/qualifier

# Bench of one copy: eco2_bench,SOURCE,OBJECT_FOLDER
eco2_bench = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
               --top-module moura_pse_tb --Mdir $(2) -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
               $(ECO2_QUALIFIER)/clock_gate.sv $(ECO2_SRAM_MODELS) \
               $(patsubst $(ECO2_SOURCE)/%,$(1)/%,$(ECO2_RTL)) $(1)/tb/moura_pse_tb.sv \
               > $(2).log 2>&1 || { grep -E '^%Error' $(2).log | head -n 20; exit 1; }

# The run passes when it prints BENCH PASS and no ERROR line
eco2_reset_core = $(2)/Vmoura_pse_tb +test=reset_core +cases=$(1)/tests/cases/ +period_ns=8.0 2>&1 \
                  | awk '{ print } /^BENCH PASS/ { pass = 1 } /^ERROR/ { error = 1 } END { exit !(pass && !error) }'

.PHONY: eco2-qualifier-selftest
eco2-qualifier-selftest: CHECKS := $(ECO2_CHECKS)
eco2-qualifier-selftest: $(ECO2_SOURCE)/cases.log
	@rm -rf $(ECO2_FAULT_SOURCE) $(ECO2_QUALIFIER) && mkdir -p $(ECO2_QUALIFIER)
	@cp -r $(ECO2_SOURCE) $(ECO2_FAULT_SOURCE)

# The patch names the real copy, and patch refuses a path through the build
# link, so it is applied inside the second copy with the first four
# components of its paths stripped.
	@patch -p4 -s -d $(ECO2_FAULT_SOURCE) --no-backup-if-mismatch < $(ECO2_FAULT_PATCH)
	@printf '%s\n' 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);' \
	  '  logic enable;' '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' 'endmodule' > $(ECO2_QUALIFIER)/clock_gate.sv

	@$(call eco2_bench,$(ECO2_SOURCE),$(ECO2_QUALIFIER)/intact)
	@$(call eco2_bench,$(ECO2_FAULT_SOURCE),$(ECO2_QUALIFIER)/fault)

	@$(call eco2_reset_core,$(ECO2_SOURCE),$(ECO2_QUALIFIER)/intact) > $(CHECKS)/qualifier_intact.log \
	  || { tail -n 5 $(CHECKS)/qualifier_intact.log; echo "[ERROR FLOW] reset_core fails on the intact copy"; exit 1; }
	@echo "selftest qualifier_intact: passes"

# Status 00001100 is core_ready with range_error alone
	@$(call expect_fail,$(call eco2_reset_core,$(ECO2_FAULT_SOURCE),$(ECO2_QUALIFIER)/fault),qualifier_removed,rightcolumn after core reset 6: status 00001100)
