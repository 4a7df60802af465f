#!/bin/bash
# usage: tb/scan/cell_models.sh OUT_DIR
# The kit ships its cell models for RVT only. LVT and SLVT cells have the same functions, so a copy
# for each flavour is written under OUT_DIR with its module names, and OUT_DIR/models.f lists them.
set -euo pipefail

out=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
        asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

mkdir -p "$out"
rm -f "$out"/*.v "$out/models.f"
for model in "${models[@]}"; do
  test -f "$kit/$model" || { echo "cell model $kit/$model is missing"; exit 1; }
  for flavor in R L SL; do
    copy=$out/${model%.v}_$flavor.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$kit/$model" > "$copy"
    echo "$copy" >> "$out/models.f"
  done
done

# Every delay in the models is zero, so a clock that passes through more buffers or a clock gate
# arrives some delta cycles later than data launched at the same edge. A 10 ps output delay on
# every flop and latch puts launched data behind all clock edges of its time step.
for copy in "$out"/asap7sc7p5t_SEQ_*.v; do
  sed -i 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' "$copy"
  if grep -q '^\s*buf (' "$copy" || ! grep -q 'buf #(0.01) (' "$copy"; then
    echo "cell models: the output buffers of $copy do not match the delay edit"
    exit 1
  fi
done

count=$(xargs grep -h '^module' < "$out/models.f" | wc -l)
echo "cell models: $count modules listed in $out/models.f, flop and latch outputs delayed by 10 ps"
