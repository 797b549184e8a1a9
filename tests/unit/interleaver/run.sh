#!/bin/sh
# builds and runs the interleaver unit testbench; exits non-zero on any failure
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(cd "$(dirname "$0")/../../.." && pwd)/build/unit/interleaver
mkdir -p "$work"

rtl="
$root/tb/models/ICGx1_ASAP7_75t_R.sv
$root/rtl/clock_gate.sv
$root/rtl/shot_skid.sv
$root/rtl/interleave_order.sv
$root/rtl/interleaver.sv
"
bench=$root/tests/unit/interleaver/tb_interleaver.sv
for file in $rtl $bench; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

# unused bits are the table charge field and spare list bits
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module interleaver $rtl > "$work/lint.log" 2>&1 || {
  cat "$work/lint.log"
  exit 1
}

verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module tb_interleaver \
  -Mdir "$work/obj" $rtl "$bench" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  exit 1
}

status=0
timeout 10 "$work/obj/Vtb_interleaver" > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log" || true
if [ "$status" -ne 0 ]; then
  echo "testbench exited with status $status"
  exit 1
fi
grep -v '^- ' "$work/run.log" | tail -n 1 | grep -qx "BENCH PASS"
