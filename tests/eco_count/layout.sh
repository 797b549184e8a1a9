#!/usr/bin/env bash
# The layout check passes the frozen database against itself and fails a copy with one
# macro moved by a site and one M5 supply stripe segment missing, naming both.
# usage: tests/eco_count/layout.sh DB
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
db=$(realpath "${1:?usage: layout.sh DB}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  openroad -python -exit "$root/scripts/check_eco_layout.py" --frozen "$db" --eco "$1"
}

check "$db" > "$work/same.log" 2>&1
same=$?
DB=$db OUT=$work/moved.odb openroad -threads 1 -no_splash -exit "$root/tests/eco_count/mutate_layout.tcl" \
  > "$work/mutate.log" 2>&1 || { cat "$work/mutate.log"; echo "FAIL: changed copy not written"; exit 1; }
check "$work/moved.odb" > "$work/moved.log" 2>&1
moved=$?

grep -E '^(PASS|FAIL)' "$work/same.log" "$work/moved.log"
status=0
if [ "$same" -ne 0 ] || ! grep -q '^PASS eco_layout' "$work/same.log"; then
  echo "FAIL: the layout check rejects the frozen database itself"
  status=1
fi
if [ "$moved" -eq 0 ] || ! grep -q '^FAIL eco_layout: macro .* changed from' "$work/moved.log"; then
  echo "FAIL: the layout check misses a moved macro"
  status=1
fi
if ! grep -q '^FAIL eco_layout: M5: 1 supply shapes missing and 0 new' "$work/moved.log"; then
  echo "FAIL: the layout check misses a removed M5 supply shape"
  status=1
fi
[ "$status" -eq 0 ] && echo "PASS: eco layout check"
exit $status
