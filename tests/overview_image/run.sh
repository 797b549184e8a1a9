#!/usr/bin/env bash
# The overview picture is drawn from the final database and refused for a copy
# whose M7 obstructions (the reserved bands) are removed.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
db=${DB:-build/ssa/6_final.odb}
limit=300000
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

draw() {
  openroad -python -exit scripts/layout_overview.py --db "$1" --out "$2" > "$3" 2>&1
}

if ! draw "$db" "$work/good.svg" "$work/good.log"; then
  cat "$work/good.log"
  echo "FAIL: no picture of the final database"
  exit 1
fi
size=$(stat -c %s "$work/good.svg")
if [ "$size" -ge "$limit" ]; then
  echo "FAIL: the picture has $size bytes, limit $limit"
  exit 1
fi
if ! grep -q '</svg>' "$work/good.svg"; then
  echo "FAIL: the picture is not a complete SVG"
  exit 1
fi
grep "^PASS" "$work/good.log"
echo "PASS: the final database is drawn in $size bytes"

openroad -python -exit tests/overview_image/drop_bands.py "$db" "$work/no_bands.odb" > "$work/drop.log" 2>&1 \
  || { cat "$work/drop.log"; exit 1; }
if draw "$work/no_bands.odb" "$work/no_bands.svg" "$work/no_bands.log"; then
  cat "$work/no_bands.log"
  echo "FAIL: a database without M7 bands is drawn"
  exit 1
fi
if ! grep -q "^FAIL layout overview: no M7 obstructions" "$work/no_bands.log"; then
  cat "$work/no_bands.log"
  echo "FAIL: the database without M7 bands fails for another reason"
  exit 1
fi
if [ -e "$work/no_bands.svg" ]; then
  echo "FAIL: a picture is left behind for the database without M7 bands"
  exit 1
fi
grep "^FAIL" "$work/no_bands.log"
echo "PASS: a database without M7 bands is refused"
