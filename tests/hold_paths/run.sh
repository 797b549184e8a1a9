#!/usr/bin/env bash
# The hold path report classifies every hold buffer of the routed database. It fails without
# parasitics, on a SPEF of a single net, on a copy with a chain whose loads are cut off and on
# a copy whose hold buffers are renamed.
# usage: tests/hold_paths/run.sh [DB] [SPEF]
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
db=$(realpath "${1:-$root/build/ssa/6_final.odb}")
spef=$(realpath "${2:-$root/build/ssa/views/ssa.spef}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

report() {
  local name=$1 odb=$2 parasitics=$3
  ODB=$odb SPEF=$parasitics SDC=$root/constraints/ssa_func.sdc CORNER=fast \
    openroad -threads 4 -no_splash -exit "$root/scripts/hold_paths.tcl" > "$work/$name.log" 2>&1
}

cat > "$work/mutate.tcl" <<'EOF'
read_db $::env(DB)
set block [ord::get_db_block]
set holds [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold[0-9]+$}]

# loads of the first chain cut off
foreach name $holds {
  set inst [$block findInst $name]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  puts "loads of $name cut off"
  break
}
write_db $::env(OPEN)

foreach name $holds {
  [$block findInst $name] rename "delay_$name"
}
write_db $::env(RENAMED)
EOF

report good "$db" "$spef" &
good=$!
DB=$db OPEN=$work/open.odb RENAMED=$work/renamed.odb \
  openroad -threads 1 -no_splash -exit "$work/mutate.tcl" > "$work/mutate.log" 2>&1 \
  || { cat "$work/mutate.log"; echo "FAIL: changed copies not written"; exit 1; }
awk '{ print } /^\*END/ { exit }' "$spef" > "$work/one_net.spef"
report no_spef "$db" "$work/missing.spef"
no_spef=$?
report open "$work/open.odb" "$spef"
open=$?
report renamed "$work/renamed.odb" "$spef"
renamed=$?
wait $good
good_status=$?
report one_net "$db" "$work/one_net.spef"
one_net=$?

status=0
expect_error() {
  local name=$1 got=$2 text=$3
  if [ "$got" -eq 0 ] || ! grep -q "hold_paths: .*$text" "$work/$name.log"; then
    tail -5 "$work/$name.log"
    echo "FAIL: expected an error on $name ($text)"
    status=1
  else
    echo "$name: $(grep -m1 -o "hold_paths: .*$text.*" "$work/$name.log")"
  fi
}

if [ $good_status -ne 0 ] || ! grep -Eq '^total +[0-9]+ +[0-9]+$' "$work/good.log"; then
  tail -20 "$work/good.log"
  echo "FAIL: the report rejects the database"
  status=1
else
  sed -n '/^class /,/^total /p' "$work/good.log"
fi
expect_error no_spef $no_spef "SPEF .* is not a readable file"
expect_error one_net $one_net "has no parasitics"
expect_error open $open "reaches no load"
expect_error renamed $renamed "holds no hold buffer"

[ $status -eq 0 ] && echo "PASS: hold path report"
exit $status
