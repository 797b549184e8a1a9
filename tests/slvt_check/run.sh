#!/usr/bin/env bash
# The SLVT check passes the database and rejects a copy with half its RVT cells made SLVT.
# usage: tests/slvt_check/run.sh DB
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
db=$(realpath "${1:?usage: run.sh DB}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

openroad -python -exit "$root/scripts/check_slvt.py" --db "$db" > "$work/good.log" 2>&1
good=$?
DB=$db OUT=$work/raised.odb openroad -threads 1 -no_splash -exit "$root/tests/slvt_check/raise_slvt.tcl" > "$work/raise.log" 2>&1 \
  || { cat "$work/raise.log"; echo "FAIL: raised copy not written"; exit 1; }
openroad -python -exit "$root/scripts/check_slvt.py" --db "$work/raised.odb" > "$work/bad.log" 2>&1
bad=$?

grep -E '^(PASS|FAIL)' "$work/good.log" "$work/bad.log"
if [ "$good" -ne 0 ] || ! grep -q '^PASS slvt' "$work/good.log"; then
  echo "FAIL: the check rejects the design"
  exit 1
fi
if [ "$bad" -eq 0 ] || ! grep -q '^FAIL slvt' "$work/bad.log"; then
  echo "FAIL: the check passes a copy with half the RVT cells in SLVT"
  exit 1
fi
echo "PASS: slvt check"
