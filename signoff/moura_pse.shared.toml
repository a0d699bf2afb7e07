# ============================================================================
# moura_pse.shared.toml  Macros and crossings of releases 1.0 to 3.0
# ============================================================================
# Release 2.1 names a design file of its own, and an included file cannot
# override another, so these settings stand apart from the design key. The
# crossings are shared with the W1K derivative, which has macros of its own.
include = ["signoff/moura_pse.crossings.toml"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
