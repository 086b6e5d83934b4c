#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# four_state.sh : Icarus reset simulation of rme_top, RTL and netlist
# -----------------------------------------------------------------------------
#
# scripts/checks/four_state.sh [rtl|netlist] [--files "FILE ..."] [--out DIR]
# With no view named, both are run. --files replaces the RTL list.

set -uo pipefail
cd "$(dirname "$0")/../.."

views=()
files_override=""
out=build/checks/four_state
while [ $# -gt 0 ]; do
  case "$1" in
    rtl|netlist) views+=("$1") ;;
    --files)     shift; files_override="$1" ;;
    --out)       shift; out="$1" ;;
    *)           echo "four_state: FAIL unknown option $1"; exit 1 ;;
  esac
  shift
done
if [ ${#views[@]} -eq 0 ]; then
  views=(rtl netlist)
fi

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "four_state: FAIL $tool not found"
    exit 1
  fi
done

# Compile and run one view; the bench prints its own verdict.
simulate() {
  local view="$1"
  shift
  local directory="$out/$view"
  local missing=0
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "four_state: FAIL $view: missing $file"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    return 1
  fi
  rm -rf "$directory"
  mkdir -p "$directory"
  echo "four_state: $view: $# files"

  # Icarus takes no concurrent assertions, so they are left out.
  if ! iverilog -g2012 -gno-assertions -o "$directory/four_state.vvp" -s four_state_tb \
       scripts/checks/four_state_tb.sv "$@" > "$directory/compile.log" 2>&1; then
    grep -v 'sorry: constant selects\|sorry: ifnone' "$directory/compile.log" | head -20
    echo "four_state: FAIL $view: compile, see $directory/compile.log"
    return 1
  fi
  timeout 1200 vvp -n "$directory/four_state.vvp" > "$directory/sim.log" 2>&1
  local status=$?
  grep 'four_state:' "$directory/sim.log" | sed "s/^four_state: /four_state: $view: /"
  if [ $status -ne 0 ]; then
    echo "four_state: FAIL $view: simulation ended with status $status, see $directory/sim.log"
    return 1
  fi
  if ! grep -q 'four_state: PASS' "$directory/sim.log"; then
    return 1
  fi
  return 0
}

failures=0
for view in "${views[@]}"; do
  case "$view" in
    rtl)
      if [ -n "$files_override" ]; then
        read -r -a rtl <<< "$files_override"
      else
        read -r -a rtl <<< "$(sed -e 's/#.*//' flow/rme_top.f | tr '\n' ' ')"
      fi
      simulate rtl "${rtl[@]}" tb/models/*.sv || failures=$((failures + 1))
      ;;
    netlist)
      # The top's netlist holds the partition as a black box, so the
      # partition's own netlist is read beside it. The clock gate comes
      # from the kit's models here.
      scripts/checks/cell_models.sh build/checks/cells > /dev/null || exit 1
      simulate netlist build/rme_top/1_synth.v build/rme_cluster/1_synth.v \
        tb/models/fakeram*.sv build/checks/cells/*.v || failures=$((failures + 1))
      ;;
  esac
done

if [ $failures -gt 0 ]; then
  echo "four_state: FAIL $failures of ${#views[@]} views"
  exit 1
fi
echo "four_state: PASS ${views[*]}"
exit 0
