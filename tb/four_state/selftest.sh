#!/bin/bash
# usage: tb/four_state/selftest.sh OUT_DIR
# NETLIST=FILE breaks a copy of that netlist instead of the RTL
set -euo pipefail
cd "$(dirname "$0")/../.."

out=$1
netlist=${NETLIST:-}
mkdir -p "$out"

if [ -n "$netlist" ]; then
  # the flop's D taken from its own QN makes it toggle, so an unknown state stays unknown
  python3 - "$netlist" "$out/bad.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"^ SDF\w+ \\u_egress\.skid_valid_q\S* +\(.*?;", text, re.M | re.S)
if match is None:
    sys.exit("no egress skid flop in the netlist")
flop = match.group(0)
output = re.search(r"\.QN\((\\\S+ |[^)\s]+)\)", flop).group(1)
broken = re.sub(r"\.D\((\\\S+ |[^)\s]+)\)", lambda _: f".D({output})", flop)
open(sys.argv[2], "w").write(text[:match.start()] + broken + text[match.end():])
print(f"D of {flop.split()[1]} connected to its QN {output.strip()}")
PYTHON
  run=(env NETLIST="$out/bad.v" tb/four_state/run.sh "$out/run")
else
  # the first assignment of skid_valid_q is the one in the reset branch
  mkdir -p "$out/override"
  sed '0,/skid_valid_q <= 1.b0;/{//d}' rtl/egress.sv > "$out/override/egress.sv"
  if cmp -s rtl/egress.sv "$out/override/egress.sv"; then
    echo "four-state selftest: the sed script no longer matches rtl/egress.sv"
    exit 1
  fi
  diff rtl/egress.sv "$out/override/egress.sv" || true
  run=(env -u NETLIST tb/four_state/run.sh "$out/run" "$out/override")
fi

if "${run[@]}" > "$out/run.txt" 2>&1; then
  cat "$out/run.txt"
  echo "four-state selftest: the check passed an egress without the skid reset"
  exit 1
fi
if ! grep -q '^ERROR in_ready and out_valid known after E2: out_valid is x' "$out/run/sim.log"; then
  cat "$out/run.txt"
  echo "four-state selftest: the check failed, but not on an unknown out_valid"
  exit 1
fi
grep '^FAIL \|^FOUR-STATE FAIL' "$out/run.txt"
grep -m 1 '^ERROR in_ready and out_valid known after E2' "$out/run/sim.log"
echo "four-state selftest: the check rejected the egress without the skid reset, as it must"
