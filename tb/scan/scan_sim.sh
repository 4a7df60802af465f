#!/bin/bash
# usage: tb/scan/scan_sim.sh NETLIST OUT_DIR [CHAINS]
# CHAINS replaces the trace of NETLIST with a chain list traced before
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
out=$2
chains=${3:-}
macros=10
test -f "$netlist" || { echo "scan sim: no netlist $netlist"; exit 1; }
mkdir -p "$out"
start=$(date +%s)

tb/scan/cell_models.sh "$out/cells"

# a failed trace still simulates what it found, to show where each chain shifts
traced=1
if [ -z "$chains" ]; then
  chains=$out/chains.txt
  rm -f "$chains"
  python3 tb/scan/trace_chains.py "$netlist" "$chains" "$out/members.txt" > "$out/trace.log" 2>&1 || traced=0
  grep '^TRACE' "$out/trace.log" || tail -5 "$out/trace.log"
fi
test -s "$chains" || { echo "scan sim: no chain list $chains"; exit 1; }

# every instance of a macro model gets its enables checked, so a renamed macro is still found
rm -f "$out/macro_checks.svh"
python3 tb/scan/macro_checks.py "$netlist" voxelizer $macros "$out/macro_checks.svh" sim/*.sv \
  || { echo "SCAN SHIFT FAIL: the macro search failed"; exit 1; }

if ! iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb -I "$out" tb/scan/scan_shift_tb.sv \
     tb/scan/scan_enable_check.sv "$netlist" -f "$out/cells/models.f" sim/*.sv > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone\|cannot be synthesized' "$out/build.log" | head -20
  echo "scan sim: compile failed, log in $out/build.log"
  exit 1
fi
# every path delay of the kit's models is zero, so the ifnone edge paths that Icarus skips change nothing
if grep 'sorry' "$out/build.log" | grep -v 'sorry: ifnone with an edge-sensitive path'; then
  echo "scan sim: Icarus does not fully support the lines above, log in $out/build.log"
  exit 1
fi

vvp -n "$out/scan.vvp" +chains="$chains" +margin=64 +seed=1 > "$out/sim.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))

grep '^chain \|^shifted\|^macro ' "$out/sim.log" || true
{ grep '^shift access' "$out/sim.log" || true; } | head -12
# the enable checks decide on macro accesses in shift, so the models' own port messages are only counted
echo "macro model messages during shift: $(grep -c '^ERROR: sim/' "$out/sim.log" || true)"
echo "scan sim: $seconds s, log in $out/sim.log"
if [ $traced -eq 0 ]; then
  grep '^TRACE ERROR' "$out/trace.log" || true
  echo "SCAN SHIFT FAIL: the chain trace failed, log in $out/trace.log"
  exit 1
fi
if grep -q '^SCAN SHIFT PASS' "$out/sim.log" && ! grep -q 'FAIL\|^FATAL\|^ERROR: tb/' "$out/sim.log"; then
  grep '^SCAN SHIFT PASS' "$out/sim.log"
  exit 0
fi
grep '^SCAN SHIFT FAIL\|^FATAL\|^ERROR: tb/' "$out/sim.log" || echo "SCAN SHIFT FAIL: the simulation gave no verdict"
exit 1
