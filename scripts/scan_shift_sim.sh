#!/usr/bin/env bash
# Shifts a pseudo-random pattern through every scan chain of a placed or routed database
# at gate level and checks each chain's length and polarity against the stitch report.
# usage: scripts/scan_shift_sim.sh DB [--stitch-log FILE] [--work DIR] [--timeout SECONDS]
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
fail() {
  echo "FAIL: $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: $0 DB [--stitch-log FILE] [--work DIR] [--timeout SECONDS]"
db=$(realpath "$1") || fail "no database $1"
shift
stitch_log=$(dirname "$db")/logs/4_place.log
work=""
limit=1800
while [ $# -gt 0 ]; do
  case $1 in
    --stitch-log) stitch_log=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# tools and inputs
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$db" ] || fail "no database $db"
[ -f "$stitch_log" ] || fail "no stitch report $stitch_log (give --stitch-log)"
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
ls "$models"/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no ASAP7 cell models under $models (set FLOW_HOME)"

if [ -z "$work" ]; then
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
start=$SECONDS

# chain lengths from the stitch report
declare -A expected
while read -r chain length; do
  expected[$chain]=$length
done < <(sed -n 's/^ *chain \+\([0-9]\+\) \+clk_[a-z]\+ \+\([0-9]\+\) flops .*/\1 \2/p' "$stitch_log")
[ ${#expected[@]} -eq 16 ] || fail "stitch report $stitch_log lists ${#expected[@]} chains, not 16"

# netlist
# The database is copied first, so a rebuild of the original during the run does no harm.
cp "$db" "$work/design.odb" || fail "cannot copy $db"
DB=$work/design.odb OUT_DIR=$work timeout 600 openroad -threads 4 -no_splash -exit \
  "$root/scripts/scan_shift_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; fail "netlist not written"; }
flops=$(sed -n 's/^scan_shift_netlist: .* \([0-9]\+\) scan flops.*/\1/p' "$work/netlist.log")
[ -n "$flops" ] || fail "no scan flop count in $work/netlist.log"

# compile
# Icarus cannot take the ifnone paths of the kit's models and skips them with a "sorry",
# which is harmless because no delay is read from them.
timeout 600 iverilog -g2012 -s scan_shift_tb -o "$work/sim.vvp" \
  "$root/tests/scan_shift/scan_shift_tb.sv" "$root/tests/scan_shift/macro_stubs.v" \
  "$work/cells.v" "$work/netlist.v" "$models"/asap7sc7p5t_*.v > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20; fail "compilation failed"; }
if grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | grep -qi 'error\|sorry'; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20
  fail "compilation reported errors"
fi

# simulate
timeout "$limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || { tail -n 20 "$work/sim.log"; fail "simulation exited with $status"; }
grep -qx 'BENCH PASS' "$work/sim.log" || grep -q '^BENCH FAIL' "$work/sim.log" \
  || { tail -n 20 "$work/sim.log"; fail "simulation ended without a verdict"; }

# lengths against the stitch report
failures=0
total=0
printf "%-6s %8s %8s  %s\n" chain length stitch result
for chain in $(seq 0 15); do
  line=$(grep "^chain $chain length " "$work/sim.log")
  [ "$(printf '%s\n' "$line" | grep -c .)" -eq 1 ] || fail "chain $chain: no single result line in $work/sim.log"
  read -r _ _ _ length verdict detail <<< "$line"
  if [ "$verdict" = PASS ] && [ "$length" != "${expected[$chain]}" ]; then
    verdict=FAIL
    detail="(shifts through $length flops, the stitch placed ${expected[$chain]})"
  fi
  [ "$verdict" = PASS ] || failures=$((failures + 1))
  [[ $length =~ ^[0-9]+$ ]] && total=$((total + length))
  printf "%-6s %8s %8s  %s %s\n" "$chain" "$length" "${expected[$chain]}" "$verdict" "$detail"
done
if [ $total -ne "$flops" ]; then
  echo "FAIL: $total flops shift on the chains, the netlist has $flops scan flops"
  failures=$((failures + 1))
fi

echo "$flops scan flops, $((SECONDS - start)) s"
[ $failures -eq 0 ] || fail "$failures scan shift checks"
echo "PASS: every chain shifts"
