#!/usr/bin/env bash
# four-state simulation of ssa in Icarus Verilog: control outputs stay known from reset on
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$(cd "$(dirname "$0")/.." && pwd)/build/unit/fourstate}
seconds=${FOUR_STATE_SECONDS:-300}
bench=$repo/tests/four_state/ssa_x_tb.sv

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL four-state: $tool not found"
    exit 1
  fi
done

version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [[ -z $version ]] || (( version < 13 )); then
  echo "FAIL four-state: Icarus Verilog 13 or later needed, found '$(iverilog -V 2>&1 | head -n 1)'"
  exit 1
fi

# design files from design.json, with rtl/ taken from RTL_DIR
if ! files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    if not name.startswith("rtl/"):
        sys.exit("unexpected design file " + name)
    print(sys.argv[2] + name[3:])
' "$repo/design.json" "$rtl"); then
  echo "FAIL four-state: cannot read the file list of design.json"
  exit 1
fi

sources=()
for source in $files "$repo"/tb/models/*.sv "$bench"; do
  if [[ ! -f $source ]]; then
    echo "FAIL four-state: missing $source"
    exit 1
  fi
  sources+=("$source")
done

mkdir -p "$build"
rm -f "$build/ssa_x_tb.vvp" "$build/build.log" "$build/run.log"

start=$SECONDS
if ! timeout "$seconds" iverilog -g2012 -s ssa_x_tb -o "$build/ssa_x_tb.vvp" "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  grep -E ': error|assert|Segmentation|Abort' "$build/build.log" | head -n 10
  echo "FAIL four-state: iverilog, see $build/build.log"
  exit 1
fi

status=0
timeout "$seconds" vvp -n "$build/ssa_x_tb.vvp" > "$build/run.log" 2>&1 || status=$?
grep -E '^ERROR' "$build/run.log" | head -n 10
if [[ $status -ne 0 ]] || ! grep -qx 'FOUR-STATE PASS' "$build/run.log" \
    || grep -qE '^ERROR|^FOUR-STATE FAIL' "$build/run.log"; then
  [[ $status -eq 124 ]] && echo "FAIL four-state: time-out after $seconds s"
  echo "FAIL four-state: vvp exit $status, see $build/run.log"
  exit 1
fi
echo "PASS four-state ($((SECONDS - start)) s)"
