#!/bin/bash
# ============================================================================
# signoff_slot.sh  Runs a sign-off in one of a fixed number of slots
# ============================================================================
# Usage: signoff_slot.sh SLOT_DIR SLOTS NAME COMMAND...
# make signoff runs the sign-offs of several releases side by side, and each
# takes up to about 11 GB. Four at once ran the 48 GB machine out of memory
# (run S11), so each sign-off takes one of SLOTS lock files before it starts
# and waits while all are held. The wait and the run time of each are
# appended to SLOT_DIR/slots.log. The command's exit status is returned.
set -u
dir=$1 slots=$2 name=$3
shift 3
mkdir -p "$dir"
start=$(date +%s)
while true; do
  for slot in $(seq 1 "$slots"); do
    exec {fd}>"$dir/slot$slot"
    if flock -n "$fd"; then
      waited=$(( $(date +%s) - start ))
      echo "$(date +%T) $name: slot $slot taken after a wait of $waited s" >> "$dir/slots.log"
      "$@" {fd}>&-
      status=$?
      echo "$(date +%T) $name: slot $slot freed, exit $status, ran $(( $(date +%s) - start - waited )) s" \
        >> "$dir/slots.log"
      exit "$status"
    fi
    exec {fd}>&-
  done
  sleep 15
done
