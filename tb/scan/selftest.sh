#!/bin/bash
# usage: tb/scan/selftest.sh NETLIST OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
out=$2
swap_chain=5
enable_chain=14
mkdir -p "$out"

python3 tb/scan/trace_chains.py "$netlist" "$out/chains.txt" "$out/members.txt" > "$out/trace.log" \
  || { cat "$out/trace.log"; echo "scan selftest: the good netlist does not trace"; exit 1; }
python3 tb/scan/break_netlist.py "$netlist" "$out/members.txt" "$out/bad.v" $swap_chain $enable_chain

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

# and the trace of the broken copy finds the flops cut out of the swapped chain
if python3 tb/scan/trace_chains.py "$out/bad.v" "$out/bad_chains.txt" "$out/bad_members.txt" > "$out/bad_trace.log"; then
  cat "$out/bad_trace.log"
  echo "scan selftest: the trace passed a broken netlist"
  exit 1
fi
grep -q 'scan flops on no chain' "$out/bad_trace.log" \
  || { cat "$out/bad_trace.log"; echo "scan selftest: the trace failed, but not on the flops off the chain"; exit 1; }
grep '^TRACE ERROR' "$out/bad_trace.log"
echo "scan selftest: the simulation failed chains $swap_chain and $enable_chain of the broken netlist, and the trace rejected it, as they must"
