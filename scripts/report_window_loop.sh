#!/usr/bin/env bash
# ============================================================================
# report_window_loop.sh  Window-advance loop timing from a database
# ============================================================================
# Usage: scripts/report_window_loop.sh [DATABASE [FUNC_SDC]]
# FUNC_SDC defaults to the flow's functional constraints of release 1.0.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
started=$SECONDS

fail() {
  echo "report_window_loop: FAIL ($1)"
  exit 1
}

database="${1:-${BUILD:-build/moura_pse}/final.odb}"
[ -f "$database" ] || fail "$database does not exist"
command -v openroad > /dev/null || fail "openroad is not installed"
reports="$(dirname "$database")/reports"
mkdir -p "$reports"
report="$reports/window_loop.txt"

# Libraries and rules as the flow sets them
settings=$(make -s --no-print-directory -f flow/config.mk -f - <<'EOF'
settings:
	@echo "export LIB_SLOW='$(LIB_SLOW)' PLATFORM_DIR='$(PLATFORM_DIR)' RCX_RULES='$(RCX_RULES)' LOOP_SDC='$(SDC_FLOW)'"
EOF
) || fail "flow/config.mk does not give the settings"
# A caller that builds a derivative names its own macro and libraries
caller=$(for name in LIB_SLOW LIB_TYP LIB_FAST BANK_MACRO; do
  [ -n "${!name:-}" ] && printf 'export %s=%q\n' "$name" "${!name}"
done)
eval "$settings"
eval "$caller"
if [ -n "${2:-}" ]; then
  [ -f "$2" ] || fail "$2 does not exist"
  LOOP_SDC="$2"
fi

LOOP_INPUT="$database" LOOP_SDC="$LOOP_SDC" openroad -no_init -no_splash -threads "${NUM_THREADS:-4}" -exit flow/report_window_loop.tcl \
  > "$report" 2>&1
status=$?
sed -n '/^window loop  database/,$p' "$report"
summary=$(grep -E '^window loop  slack ' "$report")
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  grep -E '^(FAIL|\[ERROR|Error)' "$report" | head -n 5
  fail "no window-advance loop path, see $report"
fi
echo "report_window_loop: ${summary#window loop  } ($((SECONDS - started)) s)"
