#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : checks of every landing, run side by side
# -----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Each job writes its log to build/ci/NAME.log and its exit code to NAME.rc.
start_job() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

# signoff's verdict line decides; --only and --early give PARTIAL at best.
signoff_job() {
  local log=$1
  local cores=$2
  shift 2
  signoff run "$@" -j "$cores" > "$log" 2>&1
  local rc=$?
  tail -n 1 "$log"
  [ $rc -eq 0 ] && grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "$log"
}

# =============================================================================
# Function: model, compiler, bench, coverage, mutants
# =============================================================================

start_job pytest python3 -m pytest -q tests
start_job top-function signoff_job "$out/top-function.txt" 8 signoff/rme_top.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff-top-function"
start_job cluster-function signoff_job "$out/cluster-function.txt" 2 signoff/rme_cluster.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff-cluster-function"

# =============================================================================
# Flow: partition through global placement, top synthesis
# =============================================================================

cluster_flow() {
  make --no-print-directory ci-place &&
  signoff_job "$out/cluster-early.txt" 2 signoff/rme_cluster.toml \
    --early build/rme_cluster/4_1_global.odb --out "$out/signoff-cluster-early"
}

top_flow() {
  make --no-print-directory rme_top-synth &&
  signoff_job "$out/top-early.txt" 2 signoff/rme_top.toml \
    --early build/rme_top/1_synth.v --out "$out/signoff-top-early"
}

start_job cluster-flow cluster_flow
start_job top-flow top_flow

wait

# =============================================================================
# Summary
# =============================================================================

passed=0
failed=0
for rc_file in "$out"/*.rc; do
  name=$(basename "$rc_file" .rc)
  if [ "$(cat "$rc_file")" = "0" ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (last lines of $out/$name.log)"
    tail -n 20 "$out/$name.log" | sed 's/^/      /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
