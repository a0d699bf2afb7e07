# ============================================================================
# moura_pse.common.toml  Sign-off settings of releases 1.0 to 2.0
# ============================================================================
include = ["signoff/moura_pse.shared.toml"]
design  = "design.json"
