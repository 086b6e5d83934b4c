#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# virus_reads.sh : lane SRAM reads in both benches' power windows
# -----------------------------------------------------------------------------
#
# scripts/checks/virus_reads.sh [--binds FILE] [--out DIR]
# --binds replaces the file that binds the read counters into the macros.

set -uo pipefail
cd "$(dirname "$0")/../.."

binds=scripts/checks/sram_read_binds.sv
out=build/checks/virus_reads
while [ $# -gt 0 ]; do
  case "$1" in
    --binds) shift; binds="$1" ;;
    --out)   shift; out="$1" ;;
    *)       echo "virus_reads: FAIL unknown option $1"; exit 1 ;;
  esac
  shift
done

failures=0
fail() {
  echo "virus_reads: FAIL $1"
  failures=$((failures + 1))
}

# One run of one bench; the bench judges the counts itself.
check_level() {
  local level="$1"
  local lanes="$2"
  shift 2
  local limits="signoff/$level.limits.toml"
  local log="$out/$level/run.test=virus.log"

  # The power window that sign-off reads must be the one counted
  local from_figure to_figure
  from_figure=$(sed -n 's/^from_ns *= *"\(.*\)"/\1/p' "$limits")
  to_figure=$(sed -n 's/^to_ns *= *"\(.*\)"/\1/p' "$limits")
  if [ "$from_figure" != virus_start_ns ] || [ "$to_figure" != virus_end_ns ]; then
    fail "$level: $limits takes its power window from '$from_figure' to '$to_figure', not the counted one"
    return
  fi

  rm -rf "$out/$level"
  if ! tb/run_bench.sh "$@" --build "$out/$level" --extra scripts/checks/sram_read_counter.sv \
       --extra "$binds" --plusarg +sram_reads test=virus > "$out/$level.summary" 2>&1; then
    grep -h '^ERROR' "$log" 2>/dev/null | head -5
    fail "$level: the virus run failed, see $log"
    return
  fi

  # Every count must equal the edges between the printed bounds, at the
  # period that run_bench.sh gives the bench
  local period_ns=1.111
  local start end cycles counted wrong
  start=$(sed -n "s/^FIGURE $from_figure //p" "$log")
  end=$(sed -n "s/^FIGURE $to_figure //p" "$log")
  cycles=$(awk -v s="$start" -v e="$end" -v p="$period_ns" 'BEGIN { printf "%d", (e - s) / p + 0.5 }')
  counted=$(grep -c '^FIGURE virus_reads_lane' "$log")
  wrong=$(awk -v cycles="$cycles" '/^FIGURE virus_reads_lane/ && $3 != cycles' "$log" | wc -l)
  if [ -z "$start" ] || [ -z "$end" ]; then
    fail "$level: no $from_figure or $to_figure line in $log"
  elif [ "$counted" -ne $((4 * lanes)) ]; then
    fail "$level: $counted lane SRAM counts printed, expected $((4 * lanes))"
  elif [ "$wrong" -ne 0 ]; then
    fail "$level: $wrong lane SRAMs not read at every edge from $start to $end ns"
  else
    echo "virus_reads: $level: $counted lane SRAMs read at all $cycles edges of the power window, $start to $end ns"
  fi
}

mkdir -p "$out"
check_level rme_top 8
check_level rme_cluster 2 --partition

if [ $failures -ne 0 ]; then
  echo "virus_reads: FAIL $failures problems"
  exit 1
fi
echo "virus_reads: PASS every lane SRAM read in every cycle of both power windows"
