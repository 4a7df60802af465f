#!/usr/bin/env bash
# Writes the excerpts of the tenth pass (runs/route-10-signoff.txt, runs/route-10-checks.txt and
# runs/route-10-rules.txt) from the clean clone's build folder and logs, copying lines without change except
# the sign-off command's lock line, which names a folder outside the project and is shortened.
#   runs/route-10-excerpts.sh <clone> <wrapper log> <release log>
set -euo pipefail
clone=$1
wrapper=$2
release=$3
build=$clone/build
for file in "$wrapper" "$release" "$build/flow/reports/runtime.txt" "$build/signoff/run.log" \
  "$build/flow/reports/final_rules.txt" "$build/flow/reports/final_vt.txt" "$build/signoff/check-floorplan.log"; do
  [[ -s $file ]] || { echo "missing or empty: $file" >&2; exit 1; }
done
commit=$(git -C "$clone" rev-parse --short HEAD)
shorten='s|^N/A   lock .*|N/A   lock         (tool line shortened here: the clone has no lock folder beside it, so nothing was compared)|'
out=runs/route-10-signoff.txt
{
  echo "Tenth pass: make signoff SIGNOFF_ARGS=--record from a clean clone of commit $commit with an empty build folder and an"
  echo "empty HOME, one invocation, twelve threads. Copied from its output by runs/route-10-excerpts.sh; the wrapper's first"
  echo "and last lines give the start, end and wall time."
  echo
  echo "== wrapper (run.log) =="
  grep -E '^(start|end) ' "$wrapper"
  echo
  echo "== stage times (build/flow/reports/runtime.txt) =="
  cat "$build/flow/reports/runtime.txt"
  echo
  echo "== sign-off command (build/signoff/run.log) =="
  sed "$shorten" "$build/signoff/run.log"
  echo
  echo "== make signoff, own checks (run.log) =="
  sed -n '/^SIGNOFF /,$p' "$wrapper" | grep -v '^SIGNOFF \|^end '
  echo
  echo "== sign-off command with the release bars, same clone after make signoff (signoff run signoff/voxelizer.toml --release, own --out) =="
  sed "$shorten" "$release"
  grep -q '^SIGNOFF ' "$release" || echo "(no verdict line: this run was stopped before it ended)"
} > $out
out=runs/route-10-checks.txt
{
  echo "Own checks of the tenth pass (clean-checkout run of commit $commit) on build/flow/final.odb, copied from the logs and"
  echo "reports of make signoff (build/signoff/CHECK.log, build/flow/reports) by runs/route-10-excerpts.sh"
  for corner in SS TT FF; do
    echo
    cat "$build/flow/reports/final_clocks_$corner.txt" | grep -v '^  clk_'
  done
  echo
  cat "$build/flow/reports/final_vt.txt"
  echo
  echo "floorplan check of build/flow/final.odb (per-macro lines left out)"
  grep -v ': up to date$' "$build/signoff/check-floorplan.log" | grep -Ev '^(PASS|MISS) (orient|halo|fixed|north|south) u_'
  echo
  echo "scan shift simulation and four-state reset simulation"
  for check in scan-sim scan-sim-selftest four-state-sim four-state-sim-netlist check-abstract; do
    echo "$check: $(tail -n 1 "$build/signoff/$check.log")"
  done
} > $out
out=runs/route-10-rules.txt
{
  echo "manufacturability rules of build/flow/final.odb (tenth pass, clean-checkout run of commit $commit; copied from build/flow/reports/final_rules.txt by runs/route-10-excerpts.sh)"
  tail -n +2 "$build/flow/reports/final_rules.txt"
} > $out
wc -l runs/route-10-signoff.txt runs/route-10-checks.txt runs/route-10-rules.txt
