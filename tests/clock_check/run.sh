#!/usr/bin/env bash
# The clock tree check passes reports within the targets and fails a skewed tree, a missing
# clock, a garbled line and a missing corner.
set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
check="python3 $here/../../scripts/check_clock_tree.py"
status=0

expect() {
  local want=$1
  shift
  $check "$@" > /dev/null 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -ne 0 ]; } || { [ "$want" = fail ] && [ $got -eq 0 ]; }; then
    echo "FAIL: expected $want on $*"
    status=1
  fi
}

cd "$here"
expect pass good_slow.txt good_typical.txt good_fast.txt
expect fail skewed_slow.txt good_typical.txt good_fast.txt
expect fail good_slow.txt good_typical.txt no_reg_fast.txt
expect fail good_slow.txt garbled_typical.txt good_fast.txt
expect fail good_slow.txt good_typical.txt
expect fail good_slow.txt good_typical.txt missing_fast.txt

[ $status -eq 0 ] && echo "PASS: clock tree check"
exit $status
