#!/bin/bash
# ============================================================================
# memory_peak.sh  Samples the machine's memory in use while a file exists
# ============================================================================
# Usage: memory_peak.sh FLAG_FILE LOG_FILE
# Every 10 s while FLAG_FILE exists, the memory in use (total less
# available, from /proc/meminfo) is read; the log gets one line a minute
# and, at the end, the peak with its time.
set -u
flag=$1 log=$2
peak=0 peak_time="" count=0
while [ -f "$flag" ]; do
  used=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {printf "%d", (total - free) / 1024}' /proc/meminfo)
  if [ "$used" -gt "$peak" ]; then peak=$used; peak_time=$(date +%T); fi
  if [ $(( count % 6 )) -eq 0 ]; then echo "$(date +%T) used $used MiB" >> "$log"; fi
  count=$(( count + 1 ))
  sleep 10
done
echo "peak memory in use: $peak MiB at $peak_time" >> "$log"
