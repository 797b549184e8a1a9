#!/usr/bin/env bash
# The scan shift simulation passes the database and rejects a copy in which two flops
# of chain 3, 100 positions apart, have their SI nets swapped.
# usage: tests/scan_shift/run.sh [DB] [WORK]
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
db=$(realpath "${1:-$root/build/ssa/4_place.odb}")
work=${2:-$(mktemp -d)}
mkdir -p "$work"
work=$(realpath "$work")
[ -n "${2:-}" ] || trap 'rm -rf "$work"' EXIT

stitch_log=$(dirname "$db")/logs/4_place.log
[ -f "$stitch_log" ] || { echo "FAIL: no stitch report $stitch_log"; exit 1; }
cp "$db" "$work/design.odb" && cp "$stitch_log" "$work/stitch.log" || { echo "FAIL: cannot copy the inputs"; exit 1; }

DB=$work/design.odb OUT=$work/swapped.odb FIRST=3:200 SECOND=3:300 \
  openroad -threads 1 -no_splash -exit "$root/tests/scan_shift/swap_scan_inputs.tcl" > "$work/swap.log" 2>&1 \
  || { cat "$work/swap.log"; echo "FAIL: swapped copy not written"; exit 1; }

# both runs at once, two threads in all
"$root/scripts/scan_shift_sim.sh" "$work/design.odb" --stitch-log "$work/stitch.log" --work "$work/good" \
  > "$work/good.log" 2>&1 &
good=$!
"$root/scripts/scan_shift_sim.sh" "$work/swapped.odb" --stitch-log "$work/stitch.log" --work "$work/bad" \
  > "$work/bad.log" 2>&1 &
bad=$!
wait $good
good_status=$?
wait $bad
bad_status=$?

cat "$work/good.log"
if [ $good_status -ne 0 ]; then
  echo "FAIL: the database does not shift"
  exit 1
fi
if [ $bad_status -eq 0 ]; then
  cat "$work/bad.log"
  echo "FAIL: the shift passes swapped scan inputs"
  exit 1
fi

# chain 3 loses the 100 flops from position 200 on, which then form a loop of their own
if ! grep -q '^3 .*FAIL (shifts through [0-9]* flops' "$work/bad.log" \
  || ! grep -q '^FAIL: .* flops shift on the chains' "$work/bad.log"; then
  cat "$work/bad.log"
  echo "FAIL: the swapped scan inputs fail for another reason"
  exit 1
fi
grep FAIL "$work/bad.log"
echo "PASS: swapped scan inputs are rejected"
