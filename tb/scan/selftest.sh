#!/bin/bash
# usage: tb/scan/selftest.sh NETLIST OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
out=$2
swap_chain=5
enable_chain=14
macro=u_leaf_queue.u_ram_odd.u_macro
macro_pin=ce_in
mkdir -p "$out"

python3 tb/scan/trace_chains.py "$netlist" "$out/chains.txt" "$out/members.txt" > "$out/trace.log" \
  || { cat "$out/trace.log"; echo "scan selftest: the good netlist does not trace"; exit 1; }
python3 tb/scan/break_netlist.py "$netlist" "$out/members.txt" "$out/bad.v" $swap_chain $enable_chain \
  $macro $macro_pin

# simulate the broken copy against the chains of the good netlist
if tb/scan/scan_sim.sh "$out/bad.v" "$out/bad" "$out/chains.txt" > "$out/bad_sim.txt" 2>&1; then
  cat "$out/bad_sim.txt"
  echo "scan selftest: the simulation passed a broken netlist"
  exit 1
fi
failed=$(awk '/^chain / && / FAIL/ { printf "%s ", $2 }' "$out/bad/sim.log")
passed=$(grep -c '^chain .* PASS' "$out/bad/sim.log" || true)
if [ "$failed" != "$swap_chain $enable_chain " ] || [ "$passed" -ne 14 ]; then
  cat "$out/bad_sim.txt"
  echo "scan selftest: failed chains '$failed' and $passed passing, expected $swap_chain and $enable_chain only"
  exit 1
fi
grep '^chain .* FAIL' "$out/bad/sim.log"

# only the macro whose enable follows scan_en is accessed, on that pin and at every checked edge
accessed=$(awk '/^macro / && $7 > 0 { printf "%s ", $2 }' "$out/bad/sim.log")
checked=$(grep -c '^macro ' "$out/bad/sim.log" || true)
line=$(grep "^macro $macro " "$out/bad/sim.log" || true)
edges=$(awk '{ print $5 }' <<< "$line")
pin_accesses=$(awk -v pin=$macro_pin '{ for (i = 8; i < NF; i += 2) if ($i == pin) print $(i + 1) }' <<< "$line")
if [ "$accessed" != "$macro " ] || [ "$checked" -lt 10 ] || [ -z "$edges" ] || [ "$pin_accesses" != "$edges" ] \
   || ! grep -q "^SCAN SHIFT FAIL: 1 of $checked macros accessed during shift: $macro\$" "$out/bad/sim.log"; then
  cat "$out/bad_sim.txt"
  echo "scan selftest: macros accessed '$accessed' of $checked checked, expected $macro alone, on $macro_pin at every edge"
  exit 1
fi
grep "^macro $macro \|^SCAN SHIFT FAIL: 1 of" "$out/bad/sim.log"

# a macro of a cell type without a model drops out of the search, which must then fall short
sed "s/^\(\s*\)fakeram7_256x32 \\\\$macro /\1fakeram7_256x32_spare \\\\$macro /" "$netlist" > "$out/short.v"
if python3 tb/scan/macro_checks.py "$out/short.v" voxelizer 10 "$out/short_checks.svh" sim/*.sv > "$out/short.log" 2>&1; then
  cat "$out/short.log"
  echo "scan selftest: the macro search passed a netlist with $macro out of reach"
  exit 1
fi
grep -q '^macro checks: 9 macros in .*, at least 10 expected' "$out/short.log" \
  || { cat "$out/short.log"; echo "scan selftest: the macro search failed, but not on the count"; exit 1; }
sed 's/ (.*)//' "$out/short.log"

# and the trace of the broken copy finds the flops cut out of the swapped chain
if python3 tb/scan/trace_chains.py "$out/bad.v" "$out/bad_chains.txt" "$out/bad_members.txt" > "$out/bad_trace.log"; then
  cat "$out/bad_trace.log"
  echo "scan selftest: the trace passed a broken netlist"
  exit 1
fi
grep -q 'scan flops on no chain' "$out/bad_trace.log" \
  || { cat "$out/bad_trace.log"; echo "scan selftest: the trace failed, but not on the flops off the chain"; exit 1; }
grep '^TRACE ERROR' "$out/bad_trace.log"
echo "scan selftest: the simulation failed chains $swap_chain and $enable_chain and the access to $macro in shift, the macro search fell short without it, and the trace rejected the broken netlist, as they must"
