read_db $::env(DB)
set block [ord::get_db_block]

# one macro moved by a placement site, and one M5 supply stripe segment removed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus $status
    puts "moved [$inst getName]"
    break
  }
}
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $box
      set removed 1
      break
    }
  }
  if {$removed} {
    break
  }
}
puts "removed $removed M5 shape"
write_db $::env(OUT)
