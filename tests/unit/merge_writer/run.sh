#!/bin/sh
# builds and runs the merge_writer unit testbench with Verilator
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit/engine}/unit_merge_writer
icg_model=$(ls "$root"/tb/models/ICGx1_ASAP7_75t_R.*v 2>/dev/null | head -n 1)

sources="$root/rtl/merge_writer.sv $root/rtl/clock_gate.sv $icg_model $here/tb_merge_writer.sv"
for source in $sources; do
  if [ ! -f "$source" ]; then
    echo "missing source: $source" >&2
    exit 1
  fi
done
if [ -z "$icg_model" ]; then
  echo "missing source: tb/models/ICGx1_ASAP7_75t_R" >&2
  exit 1
fi

mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$build" --top-module tb_merge_writer -o tb_merge_writer \
    $sources > "$build/build.log" 2>&1; then
  cat "$build/build.log" >&2
  exit 1
fi

"$build/tb_merge_writer" +verilator+quiet | tee "$build/run.log"
tail -n 1 "$build/run.log" | grep -qx "BENCH PASS"
