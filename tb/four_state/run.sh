#!/bin/bash
# usage: tb/four_state/run.sh OUT_DIR [OVERRIDE_DIR]
# a file in OVERRIDE_DIR replaces the RTL file of the same name; NETLIST=FILE simulates a netlist instead
set -euo pipefail
cd "$(dirname "$0")/../.."

out=$1
override=${2:-}
netlist=${NETLIST:-}
mkdir -p "$out"
start=$(date +%s)

if [ -n "$netlist" ]; then
  test -f "$netlist" || { echo "four-state sim: no netlist $netlist"; exit 1; }
  tb/scan/cell_models.sh "$out/cells"
  sources=(-DGATES "$netlist" -f "$out/cells/models.f")
else
  mkdir -p "$out/rtl"
  rm -f "$out/rtl"/*
  sources=()
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    name=$(basename "$file")
    if [ -n "$override" ] && [ -f "$override/$name" ]; then
      echo "four-state sim: $file replaced by $override/$name"
      cp "$override/$name" "$out/rtl/$name"
    else
      cp "$file" "$out/rtl/$name"
    fi
    sources+=("$out/rtl/$name")
  done
fi

if ! iverilog -g2012 -o "$out/reset.vvp" -s reset_tb tb/four_state/reset_tb.sv "${sources[@]}" sim/*.sv \
     > "$out/build.log" 2>&1; then
  grep -v 'sorry: constant selects\|sorry: ifnone\|cannot be synthesized' "$out/build.log" | head -20
  echo "four-state sim: compile failed, log in $out/build.log"
  exit 1
fi
# any other construct that Icarus only half supports could change what is simulated; the two
# known ones widen a sensitivity list and drop a zero path delay of the cell models
if grep 'sorry' "$out/build.log" | grep -v 'sorry: constant selects in always_\* processes\|sorry: ifnone with an edge-sensitive path'; then
  echo "four-state sim: Icarus does not fully support the lines above, log in $out/build.log"
  exit 1
fi

vvp -n "$out/reset.vvp" > "$out/sim.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))

grep '^PASS \|^FAIL \|^SKIP \|^job \|^core reset\|^register responses' "$out/sim.log" || true
assertions=$(grep -c '^ERROR: ' "$out/sim.log" || true)
echo "assertion messages from the RTL and macro models: $assertions"
echo "four-state sim: ${netlist:-RTL}, $seconds s, log in $out/sim.log"
if grep -q '^FOUR-STATE PASS' "$out/sim.log" && [ "$assertions" -eq 0 ] && ! grep -q '^ERROR\|^FAIL' "$out/sim.log"; then
  echo "FOUR-STATE PASS"
  exit 0
fi
grep -m 20 '^ERROR' "$out/sim.log" || true
grep '^FOUR-STATE FAIL' "$out/sim.log" || echo "FOUR-STATE FAIL: the simulation gave no verdict"
exit 1
