#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# cell_models.sh : ASAP7 cell models renamed for LVT and SLVT
# -----------------------------------------------------------------------------
#
# scripts/checks/cell_models.sh OUTDIR

set -euo pipefail

out="$1"
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
files=(
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  empty.v
)

for file in "${files[@]}"; do
  if [ ! -f "$models/$file" ]; then
    echo "cell_models: FAIL missing $models/$file"
    exit 1
  fi
done

mkdir -p "$out"
rm -f "$out"/*.v

# The kit ships RVT models only, and the other threshold flavours share
# their function, so each file is copied under the L and SL names.
# Flop and latch outputs get 50 ps, because zero-delay flops behind a clock
# gate would otherwise race the ungated flops that feed them.
for vt in L SL; do
  for file in "${files[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.05 (\2, int_fwire_\3);/' \
        "$models/$file" > "$out/${vt}_$file"
  done
done

delayed=$(grep -c 'buf #0.05' "$out/L_asap7sc7p5t_SEQ_RVT_TT_220101.v" || true)
if [ "$delayed" -eq 0 ]; then
  echo "cell_models: FAIL no flop output found to delay in the SEQ models"
  exit 1
fi
echo "cell_models: $(ls "$out" | wc -l) files in $out, $delayed sequential outputs delayed per flavour"
