#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh : build a testbench with Verilator and run its runs
# -----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

build=build/tb
bench_top=rme_top_tb
build_only=0
jobs=1
initial_state="+verilator+seed+1"
wanted=()
extra_files=()
extra_plusargs=""
build_override=""

while [ $# -gt 0 ]; do
  case "$1" in
    --build-only) build_only=1 ;;
    # random bits in every register and memory at time 0, as in the netlist runs
    --random-start) initial_state="+verilator+seed+7 +verilator+rand+reset+2" ;;
    --jobs)       shift; jobs="$1" ;;
    # the partition's own bench in place of the top's
    --partition)  bench_top=rme_cluster_tb; build=build/tb_cluster ;;
    # project checks: more files after the bench, plusargs for every run
    --extra)      shift; extra_files+=("$1") ;;
    --plusarg)    shift; extra_plusargs="$extra_plusargs $1" ;;
    --build)      shift; build_override="$1" ;;
    *)            wanted+=("$1") ;;
  esac
  shift
done

# Runs, as the sign-off configuration lists them
runs=(
  "+test=directed"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=flows"
  "+test=backpressure"
  "+test=malformed"
  "+test=tables"
  "+test=resets"
  "+test=longstream"
  "+test=latency"
  "+test=virus"
  "+test=config"
)

if [ "$bench_top" = rme_cluster_tb ]; then
  runs=(
    "+test=directed"
    "+test=random +seed=1"
    "+test=random +seed=2"
    "+test=flows"
    "+test=backpressure"
    "+test=link"
    "+test=config"
    "+test=resets"
    "+test=stale"
    "+test=longstream"
    "+test=latency"
    "+test=virus"
  )
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

design=(rtl/rme_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rme_pkg.sv$') tb/models/*.sv)
program="$build/obj/bench"
objects="$build/obj"
bench=(tb/rme_tb_model.sv tb/rme_tb_sram_reads.sv tb/rme_tb_protocol.sv tb/rme_top_tb.sv)
if [ "$bench_top" = rme_cluster_tb ]; then
  bench=(tb/rme_tb_model.sv tb/rme_tb_sram_reads.sv tb/rme_cluster_tb.sv)
fi
bench+=("${extra_files[@]}")
if [ -n "$build_override" ]; then
  build="$build_override"
  program="$build/obj/bench"
  objects="$build/obj"
fi

# The model is split into groups and small functions as the sign-off build
# splits it, which also runs about three times faster than one large function
mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --output-groups 4 --output-split-cfuncs 1000 \
  --top-module "$bench_top" --Mdir "$objects" -o bench \
  "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$program" ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
[ "$build_only" = 1 ] && exit 0

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

run_one() {
  local plusargs="$1"
  local name
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  local log="$build/run.$name.log"
  local verdict cpu
  # shellcheck disable=SC2086
  "$program" $initial_state $plusargs $extra_plusargs +period_ns=1.111 > "$log" 2>&1
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  verdict=$(grep -v -E '^(FIGURE |- |$)' "$log" | tail -n 1)
  if grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log" || [ "$verdict" != "BENCH PASS" ]; then
    verdict="FAIL ($(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log" || echo "$verdict"))"
  else
    verdict="PASS"
  fi
  printf '%-24s %6.1f  %s\n' "$name" "${cpu:-0}" "$verdict"
}
export -f run_one
export program build initial_state extra_plusargs

selected=()
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  if [ ${#wanted[@]} -eq 0 ] || printf '%s\n' "${wanted[@]}" | grep -qx "$name"; then
    selected+=("$plusargs")
  fi
done

printf '%-24s %6s  %s\n' "run" "cpu s" "verdict"
printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$build/summary.txt"
awk '{ total += $2 } END { printf "%-24s %6.1f\n", "total", total }' "$build/summary.txt"
! grep -q FAIL "$build/summary.txt"
