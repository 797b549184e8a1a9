#!/usr/bin/env bash
# Synthesizes ssa with ORFS into build/ssa/synth, or into SYNTH_DIR when set.
# MERGE_WAYS=N overrides the top parameter and CLK_CORE_PERIOD the clock (ps).
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
out=${SYNTH_DIR:-$root/build/ssa/synth}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# yosys-abc stalls with TERM unset or a long TMPDIR
export TERM=${TERM:-xterm}
export TMPDIR=/tmp

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*"

options=()
if [ -n "${MERGE_WAYS:-}" ]; then
  options+=("VERILOG_TOP_PARAMS=MERGE_WAYS $MERGE_WAYS")
fi
if [ -n "${CLK_CORE_PERIOD:-}" ]; then
  options+=("CLK_CORE_PERIOD=$CLK_CORE_PERIOD")
fi

make -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/synth/config.mk" \
  RESULTS_DIR="$out" \
  LOG_DIR="$out/logs" \
  REPORTS_DIR="$out/reports" \
  OBJECTS_DIR="$out/objects" \
  NUM_CORES=4 \
  DONT_USE_CELLS="$dont_use" \
  "${options[@]}" \
  synth
