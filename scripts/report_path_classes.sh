#!/usr/bin/env bash
# ============================================================================
# report_path_classes.sh  Setup and hold of a database by path class
# ============================================================================
# Usage: scripts/report_path_classes.sh DATABASE FUNC_SDC [WINDOW_NS]
# Times the database with the slow-corner parasitics beside it for setup and
# the fast-corner ones for hold, each corner in a session of its own, and
# lists the endpoints within WINDOW_NS (default 0.5) of failing by class.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
started=$SECONDS

fail() {
  echo "report_path_classes: FAIL ($1)"
  exit 1
}

[ $# -ge 2 ] || fail "usage: $0 DATABASE FUNC_SDC [WINDOW_NS]"
database="$1"
sdc="$2"
window="${3:-0.5}"
[ -f "$database" ] || fail "$database does not exist"
[ -f "$sdc" ] || fail "$sdc does not exist"
command -v openroad > /dev/null || fail "openroad is not installed"
folder="$(dirname "$database")"
reports="$folder/reports"
mkdir -p "$reports"
tag="$(basename "$sdc" .sdc)"

settings=$(make -s --no-print-directory -f flow/config.mk -f - <<'MAKE'
settings:
	@echo "export LIB_SLOW='$(LIB_SLOW)' LIB_FAST='$(LIB_FAST)' BANK_MACRO='$(BANK_MACRO)' PLATFORM_DIR='$(PLATFORM_DIR)'"
MAKE
) || fail "flow/config.mk does not give the settings"
# A caller that builds a derivative names its own macro and libraries
caller=$(for name in LIB_SLOW LIB_TYP LIB_FAST BANK_MACRO; do
  [ -n "${!name:-}" ] && printf 'export %s=%q\n' "$name" "${!name}"
done)
eval "$settings"
eval "$caller"

for corner in slow fast; do
  libs=$LIB_SLOW
  [ "$corner" = fast ] && libs=$LIB_FAST
  report="$reports/path_classes_${tag}_$corner.txt"
  CLASS_INPUT="$database" CLASS_SDC="$sdc" CLASS_CORNER=$corner CLASS_LIBS="$libs" \
    CLASS_SPEF="$folder/final_$corner.spef" CLASS_WINDOW_NS="$window" \
    CLASS_ENDPOINTS="$reports/path_classes_${tag}_${corner}_endpoints.txt" \
    openroad -no_init -no_splash -threads "${NUM_THREADS:-4}" -exit flow/report_path_classes.tcl \
    > "$report" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || ! grep -q '^path classes  worst ' "$report"; then
    grep -E '^(FAIL|\[ERROR|Error)' "$report" | head -n 5
    fail "no class table at the $corner corner, see $report"
  fi
  sed -n '/^path classes  database/,$p' "$report"
  echo
done
echo "report_path_classes: written to $reports/path_classes_${tag}_{slow,fast}.txt ($((SECONDS - started)) s)"
