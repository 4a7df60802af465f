#!/bin/bash
# usage: tb/run.sh [RUN ...] with runs written as in the list below
# DESIGN and OUT replace the design files and the build folder
set -e
cd "$(dirname "$0")/.."
out=build/tb/${OUT:-rtl}
design=${DESIGN:-"$(ls rtl/*.sv sim/*.sv)"}
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module voxelizer_tb -o bench -j 4 --Mdir "$out/obj" $design tb/voxelizer_reference.sv tb/voxelizer_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m5 %Error "$out/build.log"; exit 1; }

runs=("test=workload" "test=directed" "test=random seed=1" "test=random seed=2" "test=stalls seed=3" "test=depths"
      "test=core_reset" "test=fabric_reset" "test=both_resets seed=4" "test=passthrough" "test=loop_latency" "test=framing")
[ $# -gt 0 ] && runs=("$@")

failed=0
for run in "${runs[@]}"; do
  log="$out/run.${run// /,}.log"
  start=$EPOCHREALTIME
  "$out/obj/bench" +verilator+seed+1 $(printf '+%s ' $run) +period_ns=0.909 > "$log" 2>&1 || true
  seconds=$(awk "BEGIN { print $EPOCHREALTIME - $start }")
  verdict=$(grep -v '^- \|^FIGURE ' "$log" | tail -1)
  grep -q 'BENCH FAIL\|%Error' "$log" && verdict="BENCH FAIL"
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
  printf '%-24s %-10s %6.2f s  %s\n' "${run// /,}" "$verdict" "$seconds" "$(grep -o 'core_cycles=[0-9]*' "$log")"
done
[ $failed -eq 0 ]
