#!/bin/sh
# builds the order engine's unit testbench, runs it on random directories and compares every
# order with the reference model; exits non-zero on any failure
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit/order
mkdir -p "$work"

rtl=$root/rtl/interleave_order.sv
bench=$root/tests/unit/order/tb_order.sv
script=$root/tests/unit/order/order_sets.py
for file in $rtl $bench $script; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

verilator --lint-only -Wall --top-module interleave_order "$rtl" > "$work/lint.log" 2>&1 || {
  cat "$work/lint.log"
  exit 1
}

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-INITIALDLY --top-module tb_order \
  -Mdir "$work/obj" "$rtl" "$bench" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  exit 1
}

python3 "$script" write "$work/sets.hex"
(cd "$work" && timeout 60 ./obj/Vtb_order +sets=5000 > run.log 2>&1)
python3 "$script" check "$work/run.log"
