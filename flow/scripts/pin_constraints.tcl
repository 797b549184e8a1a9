set block [ord::get_db_block]
set core [$block getCoreArea]

# logic band between the macro rows
set logic_low [$core yMin]
set logic_high [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle} {
    set logic_high [expr {min($logic_high, [$box yMin])}]
  } else {
    set logic_low [expr {max($logic_low, [$box yMax])}]
  }
}
set logic_low [ord::dbu_to_microns $logic_low]
set logic_high [ord::dbu_to_microns $logic_high]

# port groups by edge
set west_ports {}
set east_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    fig_* {lappend west_ports $name}
    shot_* {lappend east_ports $name}
    default {lappend south_ports $name}
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:$logic_low-$logic_high
set_io_pin_constraint -pin_names $east_ports -region right:$logic_low-$logic_high
set_io_pin_constraint -pin_names $south_ports -region bottom:*

# no pin under a reserved M7 band
set pin_excludes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  lappend pin_excludes -exclude bottom:[ord::dbu_to_microns [$box xMin]]-[ord::dbu_to_microns [$box xMax]]
}
