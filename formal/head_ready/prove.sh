#!/usr/bin/env bash
# ============================================================================
# prove.sh  Mutate the window's head_ready and run the proof
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

variant="${1:?variant: lost, hold, set or stuck}"
expect="${2:?expected status: PASS or FAIL}"

# A source copy with the staging-slot repair has the window's release and
# lap ports
source_root="$(cd "${HEAD_READY_SOURCE:-.}" && pwd)"
window=$source_root/rtl/pse_window.sv
defines=""
if grep -q "group_release_even" "$window"; then
  defines="-D STAGING_REPAIR"
fi
work=$PWD/build/formal/head_ready/$(basename "$(dirname "$source_root")")
mutant=$work/pse_window_mutant.sv
mkdir -p "$work"

# One run at a time, because every run writes the same mutated copy
exec 9> "$work/lock"
flock 9

# Mutated copy
reset_line="      head_ready   <= 1'b0;"
update_line="      head_ready   <= issue ? ready_issue : ready_hold;"
for line in "$reset_line" "$update_line"; do
  if [ "$(grep -cxF "$line" "$window")" != 1 ]; then
    echo "PROOF FAIL head_ready $variant: $window does not hold the line '$line' once"
    exit 1
  fi
done

# lost: head_ready becomes a plain flop without reset, as the mutant check
# draws it. hold: the reset branch no longer assigns it, so it keeps its value
# through a reset. set: reset to 1. stuck: held at 1, which must change the
# outputs.
rename='s/^module pse_window$/module pse_window_mutant/'
case "$variant" in
  lost)
    sed -e "$rename" -e "\\|^$reset_line\$|d" -e "\\|^$update_line\$|d" \
        -e 's/^endmodule$/  always_ff @(posedge clk) begin\n    head_ready <= issue ? ready_issue : ready_hold;\n  end\n\nendmodule/' \
        "$window" > "$mutant"
    ;;
  hold)
    sed -e "$rename" -e "\\|^$reset_line\$|d" "$window" > "$mutant"
    ;;
  set)
    sed -e "$rename" -e "s/^$reset_line\$/      head_ready   <= 1'b1;/" "$window" > "$mutant"
    ;;
  stuck)
    sed -e "$rename" -e "s/^      head_ready   <= .*;\$/      head_ready   <= 1'b1;/" "$window" > "$mutant"
    ;;
  *)
    echo "PROOF FAIL head_ready: unknown variant '$variant'"
    exit 1
    ;;
esac
if ! grep -q '^module pse_window_mutant$' "$mutant" || diff -q "$window" "$mutant" > /dev/null; then
  echo "PROOF FAIL head_ready $variant: the mutated copy was not made"
  exit 1
fi
diff "$window" "$mutant" | grep '^[<>]' | grep -v 'module pse_window' || true

# Proof, and for an expected failure the output check from reset
run_task() {
  local task=$1
  local expected=$2
  local folder="$work/${variant}_$task"
  local start=$SECONDS
  sby -f -d "$folder" "$work/head_ready.sby" "$task" > "$folder.log" 2>&1 || true
  local status
  status=$(awk 'NR == 1 {print $1}' "$folder/status" 2>/dev/null || echo ERROR)
  grep -E "summary: (engine|successful|failed)" "$folder.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: *//' || true
  echo "head_ready $variant $task: $status in $((SECONDS - start)) s, expected $expected"
  if [ "$status" != "$expected" ]; then
    echo "PROOF FAIL head_ready $variant $task"
    exit 1
  fi
}

# The proof's files from the source copy, and its defines
sed -e "s|^rtl/|$source_root/rtl/|" -e "s|^build/formal/head_ready/pse_window_mutant.sv|$mutant|" \
    -e "s|read_slang |read_slang $defines |" -e "s|^formal/|$PWD/formal/|" \
    formal/head_ready/head_ready.sby > "$work/head_ready.sby"

run_task prove "$expect"
if [ "$expect" = FAIL ]; then
  run_task outputs FAIL
  grep -o 'failed assertion .* at head_ready_miter.sv:[0-9]*' "$work/${variant}_outputs.log" \
    | sed 's/.*://' | sort -un | while read -r line; do
      echo "output differs: $(sed -n "${line}p" formal/head_ready/head_ready_miter.sv | sed 's/^ *//')"
    done
fi
echo "PROOF PASS head_ready $variant: $expect as expected"
