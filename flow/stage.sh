#!/usr/bin/env bash
# usage: stage.sh NAME OUTPUT "INPUT..." COMMAND...
# Reruns COMMAND only when the content of its inputs or the command itself changed since the last good run.
set -euo pipefail

name=$1
output=$2
inputs=$3
shift 3

mkdir -p "$FLOW_BUILD/logs" "$FLOW_BUILD/reports"
stamp=$FLOW_BUILD/$name.stamp
log=$FLOW_BUILD/logs/$name.log

hash=$(
  {
    echo "$*"
    echo "threads $FLOW_THREADS slvt $FLOW_SLVT_SHARE"
    for input in $inputs; do
      echo "$input"
      sha256sum < "$input"
    done
  } | sha256sum | cut -d' ' -f1
)

if [[ -f $stamp && -e $output && $(cat "$stamp") == "$hash" ]]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$name: failed"
  exit 1
fi
if [[ ! -e $output ]]; then
  echo "$name: finished without writing $output"
  exit 1
fi
seconds=$(( $(date +%s) - start ))

# stages that run side by side (the views) update the time table one at a time
times=$FLOW_BUILD/reports/runtime.txt
(
  flock 9
  touch "$times"
  grep -v "^$name " "$times" > "$times.$name.new" || true
  echo "$name $seconds s" >> "$times.$name.new"
  mv "$times.$name.new" "$times"
) 9> "$times.lock"
echo "$hash" > "$stamp"
echo "$name: done in $seconds s"
