#!/usr/bin/env bash
# steady-state clk_core cycles per segment of ssa, segments back to back and shot_ready high;
# arguments are segment sizes, and MERGE_WAYS sets the tree width
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
ways=${MERGE_WAYS:-8}
build=$repo/build/segment_rate/ways$ways
sizes=${*:-1 16 64 256 512 1024 2048}

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL segment rate: $tool not found"
    exit 1
  fi
done

if ! files=$(python3 -c '
import json, sys
print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))
' "$repo/design.json" "$repo"); then
  echo "FAIL segment rate: cannot read the file list of design.json"
  exit 1
fi

sources=()
for source in $files "$repo"/tb/models/*.sv "$repo/scripts/segment_rate_tb.sv"; do
  if [[ ! -f $source ]]; then
    echo "FAIL segment rate: missing $source"
    exit 1
  fi
  sources+=("$source")
done

mkdir -p "$build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module segment_rate_tb -GMERGE_WAYS="$ways" --Mdir "$build" -o segment_rate_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL segment rate: build, see $build/build.log"
  exit 1
fi

failed=0
printf '%6s %10s %8s %8s %8s %8s\n' shots segment shot input passes output
for shots in $sizes; do
  log=$build/run_$shots.log
  status=0
  timeout 600 "$build/segment_rate_tb" +shots="$shots" > "$log" 2>&1 || status=$?
  grep -E '^ERROR' "$log" | head -n 5
  rate=$(grep '^RATE ' "$log")
  bounds=$(grep '^BOUNDS ' "$log")
  if [[ $status -ne 0 ]] || [[ -z $rate ]] || [[ -z $bounds ]] \
      || [[ $(grep -v '^- ' "$log" | tail -n 1) != "BENCH PASS" ]]; then
    echo "FAIL $shots shots: exit $status, see $log"
    failed=1
    continue
  fi
  read -r -a rate_fields <<< "$rate"
  read -r -a bound_fields <<< "$bounds"
  printf '%6s %10s %8s %8s %8s %8s\n' "$shots" "${rate_fields[10]}" "${rate_fields[12]}" \
    "${bound_fields[2]}" "${bound_fields[4]}" "${bound_fields[6]}"
done

exit $failed
