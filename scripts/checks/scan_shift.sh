#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_shift.sh : shift simulation through every chain of a placed level
# -----------------------------------------------------------------------------
#
# scripts/checks/scan_shift.sh rme_cluster|rme_top [--db FILE] [--out DIR]

set -uo pipefail
cd "$(dirname "$0")/../.."

level="${1:-}"
shift || true
db=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --db)  shift; db="$1" ;;
    --out) shift; out="$1" ;;
    *)     echo "scan_shift: FAIL unknown option $1"; exit 1 ;;
  esac
  shift
done
case "$level" in
  rme_cluster) chains=8 ;;
  rme_top)     chains=10 ;;
  *)           echo "scan_shift: FAIL level must be rme_cluster or rme_top"; exit 1 ;;
esac
out="${out:-build/checks/scan_$level}"
cells=build/checks/cells
openroad_run="openroad -no_init -no_splash -threads 4 -exit"

for tool in openroad iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "scan_shift: FAIL $tool not found"
    exit 1
  fi
done

# Latest placed or routed database of a level
latest_db() {
  for stage in trim/6_final 6_final 5_route 4_cts 4_place; do
    if [ -f "build/$1/$stage.odb" ]; then
      echo "build/$1/$stage.odb"
      return
    fi
  done
}

# Trace the chains and write the netlist of one level. A failed trace that
# still wrote its netlist and chain table is simulated all the same.
failures=0
trace() {
  local database="$1" directory="$2" block_chains="${3:-}"
  if [ -z "$database" ] || [ ! -f "$database" ]; then
    echo "scan_shift: FAIL no placed database for ${directory##*/} (${database:-none found})"
    exit 1
  fi
  echo "scan_shift: tracing $database"
  mkdir -p "$directory"
  if ! CHECK_DB="$database" CHECK_OUT="$directory" CHECK_BLOCK_CHAINS="$block_chains" \
       timeout 600 $openroad_run scripts/checks/scan_chains.tcl > "$directory/trace.log" 2>&1; then
    failures=$((failures + 1))
    echo "scan_shift: FAIL chain trace of $database, see $directory/trace.log"
  fi
  grep 'scan_chains:' "$directory/trace.log" || tail -5 "$directory/trace.log"
  if [ ! -s "$directory/netlist.v" ] || [ ! -s "$directory/chains.memh" ]; then
    echo "scan_shift: FAIL no netlist or chain table from $database"
    exit 1
  fi
}

rm -rf "$out"
mkdir -p "$out"
scripts/checks/cell_models.sh "$cells" || exit 1

# =============================================================================
# Netlists
# =============================================================================

netlists=()
defines=(-DCHAINS=$chains -DDUT=$level)
if [ "$level" = rme_cluster ]; then
  trace "${db:-$(latest_db rme_cluster)}" "$out/rme_cluster"
  netlists+=("$out/rme_cluster/netlist.v")
  table="$out/rme_cluster/chains.memh"
else
  # The partition is traced first, so that the top's chains can pass
  # through each copy.
  trace "$(latest_db rme_cluster)" "$out/rme_cluster"
  trace "${db:-$(latest_db rme_top)}" "$out/rme_top" "rme_cluster=$out/rme_cluster/chains.txt"
  netlists+=("$out/rme_cluster/netlist.v" "$out/rme_top/netlist.v")
  table="$out/rme_top/chains.memh"
  defines+=(-DTWO_CLOCKS)
fi

# =============================================================================
# Simulation
# =============================================================================

# Clock gates come from the cell models, so the bench's own gate model stays out.
models=(tb/models/fakeram*.sv)
if ! iverilog -g2012 -gno-assertions -o "$out/scan_shift.vvp" -s scan_shift_tb "${defines[@]}" \
     scripts/checks/scan_shift_tb.sv "${netlists[@]}" "${models[@]}" "$cells"/*.v \
     > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -20
  echo "scan_shift: FAIL compile, see $out/compile.log"
  exit 1
fi

# The time-out guards against a hang. The top's simulation of top run 11
# took 20 min 46 s in one run on this machine (both levels of top run 10
# took 18 min 15 s), over the 20 minutes first allowed, so it has 40.
timeout 2400 vvp -n "$out/scan_shift.vvp" +chains="$table" > "$out/sim.log" 2>&1
status=$?
grep 'scan_shift:' "$out/sim.log"
if [ $status -ne 0 ]; then
  echo "scan_shift: FAIL simulation ended with status $status, see $out/sim.log"
  exit 1
fi
if grep -q 'scan_shift: FAIL' "$out/sim.log" || ! grep -q 'scan_shift: PASS' "$out/sim.log"; then
  exit 1
fi
if [ $failures -gt 0 ]; then
  echo "scan_shift: FAIL the shift passed, but $failures chain traces failed"
  exit 1
fi
exit 0
