#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit/tree}

sources=(
  "$rtl/merge_tree.sv"
  "$rtl/merge_node.sv"
  "$rtl/merge_leaf.sv"
  "$rtl/bank_arbiter.sv"
  "$rtl/clock_gate.sv"
  "$rtl/sort_buffer.sv"
  "$rtl/sram_256x128.sv"
  "$repo/tb/models/ICGx1_ASAP7_75t_R.sv"
  "$repo/tb/models/fakeram_256x128.sv"
  "$repo/tests/unit/merge_tree/merge_tree_tb.sv"
)

failed=0
for ways in 4 8 16; do
  mkdir -p "$build/w$ways"
  verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module merge_tree_tb -GWAYS="$ways" \
    --Mdir "$build/w$ways" -o merge_tree_tb \
    "${sources[@]}" > "$build/w$ways/build.log" 2>&1 || {
      echo "FAIL merge_tree W=$ways: build, see $build/w$ways/build.log"
      failed=1
      continue
    }
  for test in random r1 r2; do
    if ! timeout 10 "$build/w$ways/merge_tree_tb" +test="$test" +seed=$((ways * 7 + 1)) \
        +verilator+seed+$((ways + 3)) +verilator+rand+reset+2 > "$build/w$ways/$test.log" 2>&1; then
      failed=1
    fi
    result=$(grep -E '^(PASS|FAIL)' "$build/w$ways/$test.log" | tail -n 1 || true)
    if [[ -z $result ]]; then
      result="FAIL merge_tree W=$ways test=$test: no verdict (crash or time-out)"
      failed=1
    fi
    echo "$result"
    grep -E '^ERROR' "$build/w$ways/$test.log" | head -n 5 || true
  done
done

if [[ $failed -ne 0 ]]; then
  echo "FAIL merge_tree"
  exit 1
fi
echo "PASS merge_tree"
