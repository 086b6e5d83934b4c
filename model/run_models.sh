#!/bin/bash
# -----------------------------------------------------------------------------
# run_models.sh : check the flow-ownership models with rumur
# -----------------------------------------------------------------------------

# Usage: model/run_models.sh [--broken]
# Without an option every size must pass. With --broken each deliberately
# broken rule must fail. Outputs go to $MODEL_BUILD (default build/model).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=4
limit=300
status=0
mkdir -p "$out"

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local edits=(-e "")
  for setting in "$@"; do
    edits+=(-e "s/^\(  ${setting%%=*}: *\)[^;]*;/\1${setting#*=};/")
  done
  sed "${edits[@]}" "$root/model/$model" > "$out/$name.m"

  if ! rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL  $name  (does not build, see $out/$name.*.log)"
    status=1
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local code=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -A2 "^State Space Explored" "$out/$name.log" | grep -o "[0-9]* states" | head -1)
  local found
  found=$(grep -A2 "error trace for the error" "$out/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')

  if [ "$code" -eq 124 ]; then
    echo "FAIL  $name  (over $limit s)"
    status=1
  elif [ -z "$states" ] || [ "${states%% *}" -eq 0 ]; then
    echo "FAIL  $name  (no states explored), see $out/$name.log"
    status=1
  elif [ "$expect" = pass ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS  $name  ${states:-?}, ${seconds} s"
  elif [ "$expect" = fail ] && grep -q "error(s) found" "$out/$name.log"; then
    echo "PASS  $name  fails as intended: $found (${states:-?}, ${seconds} s)"
  else
    echo "FAIL  $name  ${found:-no verdict}, see $out/$name.log"
    status=1
  fi
}

# ------------------------------------------------------------------------------
# Sizes that must pass
# ------------------------------------------------------------------------------

if [ "${1:-}" != "--broken" ]; then
  check messages_1x1x2 flow_messages.m pass LANES=1 LANE_SLOTS=1 FLOWS=2 BEATS=0
  check messages_1x2x2 flow_messages.m pass LANES=1 LANE_SLOTS=2 FLOWS=2 BEATS=0
  check messages_1x2x3 flow_messages.m pass LANES=1 LANE_SLOTS=2 FLOWS=3 BEATS=2
  check messages_2x1x3 flow_messages.m pass LANES=2 LANE_SLOTS=1 FLOWS=3 BEATS=2
  check pipeline_1x2   dispatcher_pipeline.m pass
  exit $status
fi

# ------------------------------------------------------------------------------
# Broken rules that must be found
# ------------------------------------------------------------------------------

check messages_early_free   flow_messages.m fail LANES=1 LANE_SLOTS=1 FLOWS=2 BEATS=0 BROKEN=1
check messages_report_order flow_messages.m fail LANES=2 LANE_SLOTS=1 FLOWS=3 BEATS=2 BROKEN=2
check pipeline_no_bypass    dispatcher_pipeline.m fail BROKEN=1
check pipeline_early_free   dispatcher_pipeline.m fail BROKEN=2
exit $status
