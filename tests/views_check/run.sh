#!/usr/bin/env bash
# The view check passes the built views and rejects copies with one fault each, among
# them an M7 obstruction inside a reserved band.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/ssa}
views=${VIEWS_DIR:-$build/views}
placed=""
cases="band_obstruction whole_layer missing_pin missing_port same_corners sdc_source"
if [ "${VIEWS_ROUTED:-1}" = 0 ]; then
  placed=--placed
else
  cases="$cases empty_spef"
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  openroad -python -exit scripts/check_views.py --db "$build/6_final.odb" --views "$1" $placed > "$2" 2>&1
}

if ! check "$views" "$work/views.log"; then
  cat "$work/views.log"
  echo "FAIL: the check rejects the views in $views"
  exit 1
fi

# each faulty copy must fail on its own item and on nothing else
declare -A expected=(
  [band_obstruction]="lef bands free"
  [whole_layer]="lef bands free"
  [missing_pin]="lef signal pins"
  [missing_port]="liberty typical"
  [same_corners]="liberty corners"
  [sdc_source]="sdc func"
  [empty_spef]="present ssa.spef"
)
for case in $cases; do
  mkdir "$work/$case"
  python3 tests/views_check/mutate.py "$case" "$views" "$work/$case"
  if check "$work/$case" "$work/$case.log"; then
    cat "$work/$case.log"
    echo "FAIL: the check passes the views with $case"
    exit 1
  fi
  failed=$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$work/$case.log" | sort -u | paste -sd,)
  if [ "$failed" != "${expected[$case]}" ]; then
    cat "$work/$case.log"
    echo "FAIL: $case fails on '$failed' instead of '${expected[$case]}'"
    exit 1
  fi
  echo "PASS: $case rejected, $(grep "^FAIL ${expected[$case]}:" "$work/$case.log")"
done
echo "view check test passed"
