#!/usr/bin/env bash
# Writes the excerpts of one clean-checkout pass (runs/PASS-signoff.txt, runs/PASS-checks.txt and
# runs/PASS-rules.txt) from the clone's build folder and logs, copying lines without change except the sign-off
# command's lock line, which names a folder outside the project and is shortened.
#   runs/excerpts.sh <pass> <clone> <make log> <result line file> <release run log>
set -euo pipefail
pass=$1
clone=$2
make_log=$3
result=$4
release_log=$5
build=$clone/build
for file in "$make_log" "$result" "$release_log" "$build/flow/reports/runtime.txt" "$build/signoff/run.log" \
  "$build/flow/reports/final_rules.txt" "$build/flow/reports/final_vt.txt" "$build/signoff/check-floorplan.log" \
  "$build/flow/reports/eco_hold.txt"; do
  [[ -s $file ]] || { echo "missing or empty: $file" >&2; exit 1; }
done
for corner in SS TT FF; do
  for file in "$build/flow/reports/final_clocks_$corner.txt" "$build/flow/reports/final_scan_enable_$corner.txt" \
    "$build/flow/views/voxelizer_${corner}_clocks.txt"; do
    [[ -s $file ]] || { echo "missing or empty: $file" >&2; exit 1; }
  done
done
commit=$(git -C "$clone" rev-parse --short HEAD)
shorten='s|^N/A   lock .*|N/A   lock         (tool line shortened here: the clone has no lock folder beside it, so nothing was compared)|'

out=runs/$pass-signoff.txt
{
  echo "Pass $pass: one make signoff SIGNOFF_ARGS=--record of a clean clone of commit $commit (empty build folder,"
  echo "empty HOME, twelve threads), then the sign-off command with --release on that build in a run of its own."
  echo "Copied from the runs' output by runs/excerpts.sh; the wrapper's result line gives the exit status and wall time"
  echo "of make signoff."
  echo
  echo "== wrapper result =="
  cat "$result"
  echo
  echo "== stage times (build/flow/reports/runtime.txt) =="
  cat "$build/flow/reports/runtime.txt"
  echo
  echo "== sign-off command with --record (build/signoff/run.log) =="
  sed "$shorten" "$build/signoff/run.log"
  echo
  echo "== make signoff, own checks (make log) =="
  sed -n '/^SIGNOFF /,$p' "$make_log" | grep -v '^SIGNOFF '
  echo
  echo "== sign-off command with --release (release run log) =="
  sed "$shorten" "$release_log"
} > "$out"

out=runs/$pass-checks.txt
{
  echo "Own checks of pass $pass (clean-checkout make signoff of commit $commit), copied from the logs, reports and"
  echo "views of that run (build/signoff/CHECK.log, build/flow/reports, build/flow/views) by runs/excerpts.sh"
  for corner in SS TT FF; do
    echo
    cat "$build/flow/reports/final_clocks_$corner.txt"
  done
  for corner in SS TT FF; do
    echo
    echo "insertion delay in the timing view's session (build/flow/views/voxelizer_${corner}_clocks.txt)"
    cat "$build/flow/views/voxelizer_${corner}_clocks.txt"
  done
  for corner in SS TT; do
    echo
    grep -E '^(scan_en|parasitics|PASS|MISS)' "$build/flow/reports/final_scan_enable_$corner.txt"
  done
  echo
  echo "at FF with the worst path of each kind and check (build/flow/reports/final_scan_enable_FF.txt)"
  cat "$build/flow/reports/final_scan_enable_FF.txt"
  echo
  echo "third ECO step, scan enable delay (build/flow/reports/eco_hold.txt)"
  sed -n '/^scan enable delay/,/^routing/p' "$build/flow/reports/eco_hold.txt" | grep -v '^routing'
  echo
  cat "$build/flow/reports/final_vt.txt"
  echo
  echo "floorplan check of build/flow/final.odb (per-macro lines left out)"
  grep -v ': up to date$' "$build/signoff/check-floorplan.log" | grep -Ev '^(PASS|MISS) (orient|halo|fixed|north|south) u_'
  echo
  echo "last line of each own check's log"
  for check in check-clocks check-clocks-selftest check-scan-enable check-scan-enable-selftest scan-sim scan-sim-selftest \
    four-state-sim four-state-sim-netlist check-abstract route-hold-selftest; do
    echo "$check: $(tail -n 1 "$build/signoff/$check.log")"
  done
} > "$out"

out=runs/$pass-rules.txt
{
  echo "manufacturability rules of build/flow/final.odb (pass $pass, clean-checkout make signoff of commit $commit; copied from build/flow/reports/final_rules.txt by runs/excerpts.sh)"
  tail -n +2 "$build/flow/reports/final_rules.txt"
} > "$out"
wc -l "runs/$pass-signoff.txt" "runs/$pass-checks.txt" "runs/$pass-rules.txt"
