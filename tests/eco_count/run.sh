#!/usr/bin/env bash
# The change count passes the frozen database against itself and fails a copy with 3,000 of
# its cells changed (4.6% of release 1.0's design, 5.0% of release 1.1's), counting each kind
# of change exactly. With --max-percent 6 the same copy passes, which holds for any design
# above 50,000 cells.
# usage: tests/eco_count/run.sh DB
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
db=$(realpath "${1:?usage: run.sh DB}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

count() {
  openroad -python -exit "$root/scripts/count_changes.py" --frozen "$db" --eco "$@"
}

count "$db" > "$work/same.log" 2>&1
same=$?
DB=$db OUT=$work/changed.odb openroad -threads 1 -no_splash -exit "$root/tests/eco_count/mutate_count.tcl" \
  > "$work/mutate.log" 2>&1 || { cat "$work/mutate.log"; echo "FAIL: changed copy not written"; exit 1; }
count "$work/changed.odb" > "$work/changed.log" 2>&1
changed=$?
count "$work/changed.odb" --max-percent 6 > "$work/limit.log" 2>&1
limit=$?

grep -E '^(PASS|FAIL)' "$work/same.log" "$work/changed.log" "$work/limit.log"
status=0
if [ "$same" -ne 0 ] || ! grep -q '^PASS count_changes: 0 of ' "$work/same.log"; then
  echo "FAIL: the count rejects the frozen database itself"
  status=1
fi
if [ "$changed" -eq 0 ] || ! grep -q '^FAIL count_changes: 3000 of ' "$work/changed.log"; then
  echo "FAIL: the count passes a copy with 3000 changed cells"
  status=1
fi
for kind in "added 600" "removed 400" "resized 1000" "flavor swapped 1000"; do
  if ! grep -Eq "^${kind% *} +${kind##* }\$" "$work/changed.log"; then
    echo "FAIL: expected ${kind% *} ${kind##* } in the count of the changed copy"
    status=1
  fi
done
if [ "$limit" -ne 0 ]; then
  echo "FAIL: the count ignores --max-percent"
  status=1
fi
[ "$status" -eq 0 ] && echo "PASS: change count"
exit $status
