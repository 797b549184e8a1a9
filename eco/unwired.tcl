# The incremental global router ends by routing the nets of every changed cell again, flavor
# swaps included, and drops their detailed wires. route_changes routes them with the changed
# nets, but when no connection changed it routes nothing, and those nets stay open. Every
# signal net with two or more pins and no wire is routed here.
proc route_unwired {stage} {
  global block
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
  }
  puts "$stage: [dict size $nets] nets without wires are routed"
  if {[dict size $nets] > 0} {
    remove_fillers
    global_route -start_incremental
    route_nets $nets $stage
    place_fill
  }
}
