#!/usr/bin/env bash
# ============================================================================
# report_scan_enable.sh  Scan enable tree timing and targets
# ============================================================================
# Usage: scripts/report_scan_enable.sh DATABASE [SHIFT_SDC]
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
started=$SECONDS

fail() {
  echo "report_scan_enable: FAIL ($1)"
  exit 1
}

database="${1:-}"
[ -n "$database" ] || fail "no database given"
[ -f "$database" ] || fail "$database does not exist"
command -v openroad > /dev/null || fail "openroad is not installed"
reports="$(dirname "$database")/reports"
mkdir -p "$reports"

# Libraries, constraints and targets as the flow sets them
settings=$(make -s --no-print-directory -f flow/config.mk -f flow/eco1.mk -f - <<'EOF'
settings:
	@echo "export LIB_SLOW='$(LIB_SLOW)' LIB_TYP='$(LIB_TYP)' LIB_FAST='$(LIB_FAST)'"
	@echo "export PLATFORM_DIR='$(PLATFORM_DIR)' SCAN_ENABLE='$(SCAN_ENABLE)'"
	@echo "export SDC_FLOW='$(SDC_FLOW)' SDC_ECO1_SHIFT='$(SDC_ECO1_SHIFT)' SE_INSERTION_MAX_NS='$(SE_INSERTION_MAX_NS)'"
EOF
) || fail "flow/config.mk and flow/eco1.mk do not give the settings"
# A caller that builds a derivative names its own macro and libraries
caller=$(for name in LIB_SLOW LIB_TYP LIB_FAST BANK_MACRO; do
  [ -n "${!name:-}" ] && printf 'export %s=%q\n' "$name" "${!name}"
done)
eval "$settings"
eval "$caller"
# Release 1.1's shift constraints unless a release names its own
shift_sdc="${2:-$SDC_ECO1_SHIFT}"
for sdc in "$SDC_FLOW" "$shift_sdc"; do
  [ -f "$sdc" ] || fail "$sdc does not exist"
done

corners="slow typ fast"
# Setup and hold are judged at the corners that sign-off times
timed_corners="slow fast"
reasons=()
declare -A stopped

# ----------------------------------------------------------------------------
# One session for each corner and mode
# ----------------------------------------------------------------------------
mode_of() {
  basename "$1" .sdc | sed 's/.*\.//'
}

for corner in $corners; do
  for sdc in "$shift_sdc" "$SDC_FLOW"; do
    report="$reports/scan_enable_$(mode_of "$sdc")_$corner.txt"
    log="${report%.txt}.log"
    rm -f "$report"
    SE_CORNER=$corner SE_SDC=$sdc SE_INPUT=$database SE_REPORT=$report \
      openroad -no_init -no_splash -threads "${NUM_THREADS:-4}" -exit flow/report_scan_enable.tcl > "$log" 2>&1
    status=$?
    if [ "$status" -ne 0 ]; then
      stopped[$(mode_of "$sdc").$corner]=1
      cause=$(grep -E '^(FAIL|\[ERROR|Error)' "$log" | head -n 1 | sed 's/^FAIL scan enable: //')
      reasons+=("$(mode_of "$sdc") $corner stopped with status $status: ${cause:-see $log}")
    fi
  done
done

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Every figure must be a number, or the run fails on it.
declare -A value place
shift_keys="setup hold loads buffers depth_max depth_min se_setup se_hold slew_worst slew_limit slew_over
            insertion_max insertion_min"
func_keys="setup hold"

read_figures() {
  local mode=$1 corner=$2 report="$reports/scan_enable_$1_$2.txt" key line missing=0
  shift 2
  for key in "$@"; do
    line=$(grep -E "^$key " "$report" 2> /dev/null | head -n 1)
    read -r _ number where <<< "$line"
    if [[ "${number:-}" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      value[$mode.$corner.$key]=$number
      place[$mode.$corner.$key]=${where:-}
    else
      value[$mode.$corner.$key]="-"
      missing=$((missing + 1))
    fi
  done
  if [ "$missing" -gt 0 ] && [ -z "${stopped[$mode.$corner]:-}" ]; then
    reasons+=("$missing of $# figures missing or unparsed in $report")
  fi
}

shift_mode=$(mode_of "$shift_sdc")
func_mode=$(mode_of "$SDC_FLOW")
for corner in $corners; do
  read_figures "$shift_mode" "$corner" $shift_keys
  read_figures "$func_mode" "$corner" $func_keys
done

is_number() {
  [[ "$1" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]
}

below() {
  is_number "$1" && is_number "$2" && awk -v a="$1" -v b="$2" 'BEGIN { exit !(a < b) }'
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
row="%-6s %7s %8s %17s %15s %17s %17s %17s\n"
printf "$row" corner depth buffers "insertion ns" "load slew ns" "SE setup/hold" "func setup/hold" "shift setup/hold"
printf "$row" "" max/min "" max/min worst/limit ns ns ns
figure() {
  echo "${value[$1.$2.$3]}"
}

for corner in $corners; do
  printf "$row" "$corner" \
    "$(figure "$shift_mode" "$corner" depth_max)/$(figure "$shift_mode" "$corner" depth_min)" \
    "$(figure "$shift_mode" "$corner" buffers)" \
    "$(figure "$shift_mode" "$corner" insertion_max)/$(figure "$shift_mode" "$corner" insertion_min)" \
    "$(figure "$shift_mode" "$corner" slew_worst)/$(figure "$shift_mode" "$corner" slew_limit)" \
    "$(figure "$shift_mode" "$corner" se_setup)/$(figure "$shift_mode" "$corner" se_hold)" \
    "$(figure "$func_mode" "$corner" setup)/$(figure "$func_mode" "$corner" hold)" \
    "$(figure "$shift_mode" "$corner" setup)/$(figure "$shift_mode" "$corner" hold)"
done
echo "farthest load at slow: ${place[$shift_mode.slow.insertion_max]:-none}"
echo "buffers by cell: ${place[$shift_mode.slow.buffers]:-none}"
echo "reports: $reports/scan_enable_*"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
insertion=${value[$shift_mode.slow.insertion_max]}
if below "$SE_INSERTION_MAX_NS" "$insertion"; then
  reasons+=("insertion $insertion ns at slow over $SE_INSERTION_MAX_NS ns, to ${place[$shift_mode.slow.insertion_max]}")
fi

for corner in $corners; do
  over=${value[$shift_mode.$corner.slew_over]}
  if is_number "$over" && [ "$over" -gt 0 ]; then
    reasons+=("$over loads over their slew limit at $corner, worst ${value[$shift_mode.$corner.slew_worst]} ns")
  fi
done

for corner in $timed_corners; do
  for mode in "$func_mode" "$shift_mode"; do
    for check in setup hold; do
      slack=${value[$mode.$corner.$check]}
      if below "$slack" 0; then
        reasons+=("$mode $check $slack ns at $corner, at ${place[$mode.$corner.$check]}")
      fi
    done
  done
done

elapsed=$((SECONDS - started))
if [ "${#reasons[@]}" -gt 0 ]; then
  summary=$(printf "%s; " "${reasons[@]}")
  echo "report_scan_enable: FAIL (${summary%; }) ($elapsed s)"
  exit 1
fi
echo "report_scan_enable: PASS insertion $insertion ns at slow within $SE_INSERTION_MAX_NS ns," \
  "scan enable hold ${value[$shift_mode.fast.se_hold]} ns at fast ($elapsed s)"
