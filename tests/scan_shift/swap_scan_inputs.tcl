# Swaps the SI nets of two scan flops, each given as CHAIN:POSITION.
# Inputs from the environment: DB, OUT, FIRST, SECOND.
read_db $::env(DB)
set block [ord::get_db_block]

# flops of a chain in order, from its scan input through the port buffer if there is one
proc chain_members {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[llength $members] < 2000} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next ne ""} {
      lappend members $next
      set net [[$next findITerm QN] getNet]
      continue
    }
    set loads [$net getITerms]
    if {[llength $members] > 0 || [llength $loads] != 1} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
  }
  return $members
}

set pins {}
foreach place [list $::env(FIRST) $::env(SECOND)] {
  lassign [split $place :] chain position
  set members [chain_members $block $chain]
  if {$position >= [llength $members]} {
    error "chain $chain has [llength $members] flops, no position $position"
  }
  lappend pins [[lindex $members $position] findITerm SI]
}

lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "SI of [[$first getInst] getName] and [[$second getInst] getName] swapped"
write_db $::env(OUT)
