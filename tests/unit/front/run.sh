#!/usr/bin/env bash
# builds and runs the front-end benches, then a synthesis check of the same modules;
# arguments pick a subset of clipper, reset_ctrl, reg_port, synth
set -uo pipefail

selected=${*:-clipper reset_ctrl reg_port synth}
for name in $selected; do
  case $name in
    clipper|reset_ctrl|reg_port|synth) ;;
    *) echo "FAIL front: unknown bench $name"; exit 1 ;;
  esac
done

repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit/front}
bench_dir=$repo/tests/unit/front
models=$repo/tb/models

failed=0

for tool in verilator yosys timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL front: $tool not found"
    exit 1
  fi
done

wanted() {
  [[ " $selected " == *" $1 "* ]]
}

run_bench() {
  local name=$1
  shift
  wanted "$name" || return
  local dir=$build/$name
  mkdir -p "$dir"
  for source in "$@"; do
    if [[ ! -f $source ]]; then
      echo "FAIL $name: missing $source"
      failed=1
      return
    fi
  done
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --x-assign unique --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${name}_tb" --Mdir "$dir" -o "${name}_tb" \
      "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build, see $dir/build.log"
    failed=1
    return
  fi
  local status=0
  timeout 10 "$dir/${name}_tb" +verilator+seed+7 +verilator+rand+reset+2 > "$dir/run.log" 2>&1 || status=$?
  grep -E '^ERROR' "$dir/run.log" | head -n 10
  if [[ $status -ne 0 ]] || [[ $(grep -v '^- ' "$dir/run.log" | tail -n 1) != "BENCH PASS" ]]; then
    echo "FAIL $name: exit $status, see $dir/run.log"
    failed=1
    return
  fi
  echo "PASS $name"
}

run_bench clipper \
  "$rtl/fig_in.sv" "$rtl/clipper.sv" "$rtl/clock_gate.sv" \
  "$models/ICGx1_ASAP7_75t_R.sv" "$bench_dir/clipper_tb.sv"

run_bench reset_ctrl \
  "$rtl/reset_ctrl.sv" "$rtl/reset_sync.sv" "$rtl/fig_in.sv" "$rtl/clock_gate.sv" \
  "$models/ICGx1_ASAP7_75t_R.sv" "$bench_dir/reset_ctrl_tb.sv"

run_bench reg_port \
  "$rtl/reset_ctrl.sv" "$rtl/reset_sync.sv" "$rtl/sync_cell.sv" "$rtl/reg_bridge.sv" \
  "$rtl/reg_file.sv" "$rtl/clock_gate.sv" \
  "$models/ICGx1_ASAP7_75t_R.sv" "$bench_dir/reg_port_tb.sv"

# generic synthesis of each module: no latch, no loop, no undriven or multiply driven net
wanted synth || tops=""
mkdir -p "$build/synth"
sources="$rtl/reset_sync.sv $rtl/sync_cell.sv $rtl/reset_ctrl.sv $rtl/fig_in.sv $rtl/clipper.sv"
sources="$sources $rtl/reg_bridge.sv $rtl/reg_file.sv $rtl/clock_gate.sv"
for top in ${tops-reset_ctrl fig_in clipper reg_bridge reg_file}; do
  log=$build/synth/$top.log
  if yosys -q -l "$log" -p "
      read_verilog -sv -lib $models/ICGx1_ASAP7_75t_R.sv
      read_verilog -sv $sources
      hierarchy -check -top $top
      proc
      flatten
      select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
      synth -top $top
      select -assert-none t:\$_DLATCH_* t:\$_DLATCHSR_*
      check -assert
      tee -o $build/synth/$top.stat stat
    " > /dev/null 2>&1; then
    echo "PASS synth $top: $(grep -m1 -E '^ +[0-9]+ +cells$' "$build/synth/$top.stat" | awk '{print $1}') cells"
  else
    echo "FAIL synth $top: see $log"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "FAIL front"
  exit 1
fi
echo "PASS front"
