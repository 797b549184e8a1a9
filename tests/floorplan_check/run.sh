#!/usr/bin/env bash
# The floorplan check passes the placed database and rejects a copy whose six M7
# bands are each one track narrower, a copy whose die is one site wider than the
# frozen outline, a copy in which two pins trade places, and a copy in which one
# clk_reg flop is stitched into a clk_core chain, a copy with one spare group moved off its
# grid point, and a copy in which a spare gate's output drives logic.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
db=${DB:-build/ssa/4_place.odb}
netlist=${NETLIST:-$(find build/ssa/synth -name 1_2_yosys.v 2>/dev/null | head -n 1)}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  openroad -python scripts/check_floorplan.py --db "$1" --netlist "$netlist" \
    --settings flow/scripts/settings.tcl --flow flow/scripts > "$2" 2>&1
}

if ! check "$db" "$work/placed.log"; then
  cat "$work/placed.log"
  echo "FAIL: the check rejects the placed database"
  exit 1
fi

openroad -python tests/floorplan_check/narrow_bands.py "$db" "$work/narrow.odb" > "$work/narrow.log" 2>&1 \
  || { cat "$work/narrow.log"; exit 1; }
if check "$work/narrow.odb" "$work/narrow_check.log"; then
  cat "$work/narrow_check.log"
  echo "FAIL: the check passes bands one track narrower"
  exit 1
fi
if ! grep -q "^FAIL m7 band tracks" "$work/narrow_check.log"; then
  cat "$work/narrow_check.log"
  echo "FAIL: the narrowed bands fail for another reason"
  exit 1
fi
grep "^FAIL" "$work/narrow_check.log"
echo "PASS: narrowed bands are rejected"

openroad -python tests/floorplan_check/wider_die.py "$db" "$work/wider.odb" > "$work/wider.log" 2>&1 \
  || { cat "$work/wider.log"; exit 1; }
if check "$work/wider.odb" "$work/wider_check.log"; then
  cat "$work/wider_check.log"
  echo "FAIL: the check passes a die one site wider than the frozen outline"
  exit 1
fi
if ! grep -q "^FAIL frozen outline" "$work/wider_check.log"; then
  cat "$work/wider_check.log"
  echo "FAIL: the wider die fails for another reason"
  exit 1
fi
grep "^FAIL" "$work/wider_check.log"
echo "PASS: a die off the frozen outline is rejected"

openroad -python tests/floorplan_check/swap_pins.py "$db" "$work/swapped.odb" > "$work/swapped.log" 2>&1 \
  || { cat "$work/swapped.log"; exit 1; }
if check "$work/swapped.odb" "$work/swapped_check.log"; then
  cat "$work/swapped_check.log"
  echo "FAIL: the check passes two pins out of their planned order"
  exit 1
fi
if ! grep -q "^FAIL pin plan" "$work/swapped_check.log"; then
  cat "$work/swapped_check.log"
  echo "FAIL: the swapped pins fail for another reason"
  exit 1
fi
grep "^FAIL" "$work/swapped_check.log"
echo "PASS: two swapped pins are rejected"

openroad -python tests/floorplan_check/move_reg_flop.py "$db" "$work/moved.odb" > "$work/moved.log" 2>&1 \
  || { cat "$work/moved.log"; exit 1; }
if check "$work/moved.odb" "$work/moved_check.log"; then
  cat "$work/moved_check.log"
  echo "FAIL: the check passes a clk_reg flop on a clk_core chain"
  exit 1
fi
if ! grep -q "^FAIL scan chain clocks" "$work/moved_check.log"; then
  cat "$work/moved_check.log"
  echo "FAIL: the moved flop fails for another reason"
  exit 1
fi
grep "^FAIL" "$work/moved_check.log"
echo "PASS: a clk_reg flop on a clk_core chain is rejected"

openroad -python tests/floorplan_check/move_spare_group.py "$db" "$work/spare_moved.odb" > "$work/spare_moved.log" 2>&1 \
  || { cat "$work/spare_moved.log"; exit 1; }
if check "$work/spare_moved.odb" "$work/spare_moved_check.log"; then
  cat "$work/spare_moved_check.log"
  echo "FAIL: the check passes a spare group off its grid point"
  exit 1
fi
if ! grep -q "^FAIL spare places" "$work/spare_moved_check.log"; then
  cat "$work/spare_moved_check.log"
  echo "FAIL: the moved spare group fails for another reason"
  exit 1
fi
grep "^FAIL" "$work/spare_moved_check.log"
echo "PASS: a spare group off its grid point is rejected"

openroad -python tests/floorplan_check/connect_spare_output.py "$db" "$work/spare_used.odb" > "$work/spare_used.log" 2>&1 \
  || { cat "$work/spare_used.log"; exit 1; }
if check "$work/spare_used.odb" "$work/spare_used_check.log"; then
  cat "$work/spare_used_check.log"
  echo "FAIL: the check passes a spare output that drives logic"
  exit 1
fi
if ! grep -q "^FAIL spare connections" "$work/spare_used_check.log"; then
  cat "$work/spare_used_check.log"
  echo "FAIL: the connected spare output fails for another reason"
  exit 1
fi
grep "^FAIL" "$work/spare_used_check.log"
echo "PASS: a spare output that drives logic is rejected"
