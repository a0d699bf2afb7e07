# ============================================================================
# w1k_mutants.mk  Mutation check of the W1K derivative
# ============================================================================
W1K_MUTANTS     := $(BUILD_W1K)/mutants
W1K_MUTANT_LIST := w1k/mutants.txt
W1K_SELFTEST    := $(W1K_MUTANTS)/selftest
w1k_mutant_check = python3 scripts/w1k_mutants.py $(W1K_SOURCE) --design $(W1K_DESIGN) \
                     --patch w1k/w1k_rtl.patch --later repair/staging_w1k_rtl.patch \
                     --sram-dir $(SRAM_DIR)/verilog --jobs $(NUM_THREADS) \
                     --list $(1) --build $(2)

.PHONY: w1k-mutants w1k-mutants-selftest
w1k-mutants: $(W1K_SOURCE)/cases.log
	@$(call w1k_mutant_check,$(W1K_MUTANT_LIST),$(W1K_MUTANTS)/check)

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------
# Each list takes the runs of the real one. The first holds a real mutant
# and an equivalent one, whose bound X - 16 is written as X + (2^25 - 16) in
# 25 bits. The second names a text of release 2.1 that the patch replaced,
# the third a line that the patch leaves as it is.
w1k-mutants-selftest: CHECKS := $(W1K_MUTANTS)/checks
w1k-mutants-selftest: $(W1K_SOURCE)/cases.log
	@rm -rf $(W1K_SELFTEST) $(CHECKS) && mkdir -p $(W1K_SELFTEST) $(CHECKS)
	@grep '^run' $(W1K_MUTANT_LIST) > $(W1K_SELFTEST)/runs.txt

	@cp $(W1K_SELFTEST)/runs.txt $(W1K_SELFTEST)/equivalent.txt
	@awk -F '\t' '$$1 == 14' $(W1K_MUTANT_LIST) >> $(W1K_SELFTEST)/equivalent.txt
	@printf '%s\t%s\t%s\t%s\t%s\t%s\n' 99 run rtl/pse_coord_gen.sv "{1'b0, x_edge} - 25'h0040000" \
	  "{1'b0, x_edge} + 25'h1fc0000" "same bound in two's complement" >> $(W1K_SELFTEST)/equivalent.txt
	@$(call expect_fail,$(call w1k_mutant_check,$(W1K_SELFTEST)/equivalent.txt,$(W1K_SELFTEST)/equivalent),equivalent_mutant,W1K MUTANTS FAIL 1 of 2 killed)
	@grep -q 'survivors 99$$' $(CHECKS)/equivalent_mutant.log \
	  || { echo "[ERROR FLOW] equivalent_mutant failed for another mutant"; exit 1; }

	@cp $(W1K_SELFTEST)/runs.txt $(W1K_SELFTEST)/absent.txt
	@printf '%s\t%s\t%s\t%s\t%s\t%s\n' 1 run rtl/pse_coord_gen.sv "p_x_edge[22:14] == {p_beats_m1, 3'b111}" \
	  "p_x_edge[22:14] != {p_beats_m1, 3'b111}" "text of release 2.1" >> $(W1K_SELFTEST)/absent.txt
	@$(call expect_fail,$(call w1k_mutant_check,$(W1K_SELFTEST)/absent.txt,$(W1K_SELFTEST)/absent),absent_text,original text occurs 0 times)

	@cp $(W1K_SELFTEST)/runs.txt $(W1K_SELFTEST)/unchanged.txt
	@printf '%s\t%s\t%s\t%s\t%s\t%s\n' 1 run rtl/pse_strip_writer.sv "{global_row[3:1], beat}" \
	  "{global_row[2:0], beat}" "line outside the patch" >> $(W1K_SELFTEST)/unchanged.txt
	@$(call expect_fail,$(call w1k_mutant_check,$(W1K_SELFTEST)/unchanged.txt,$(W1K_SELFTEST)/unchanged),unchanged_line,is not a line that the patch adds)
