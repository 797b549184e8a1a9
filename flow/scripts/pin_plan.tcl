set block [ord::get_db_block]
set tech [ord::get_db_tech]

# logic band and south pin channels from the fakeram_256x128 rows
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set south_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    lappend south_row [list [$box xMin] [$box xMax]]
  }
}
if {[llength $south_row] != 6} {
  error "pin plan: expected six fakeram_256x128 in the south row, found [llength $south_row]"
}
set south_row [lsort -integer -index 0 $south_row]

# Centres are kept doubled so that they stay whole database units.
set band_centre2 [expr {$band_bottom + $band_top}]
set channel_centre2 {}
foreach {left right} $south_row {
  lappend channel_centre2 [expr {[lindex $left 1] + [lindex $right 0]}]
}

# reserved M7 bands
set m7_bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend m7_bands [list [$box xMin] [$box xMax]]
  }
}

# signal ports by name, bus bits by index
set scalars [dict create]
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
    dict set buses $bus $bit $bterm
  } else {
    dict set scalars [$bterm getName] $bterm
  }
}

proc interface_ports {names} {
  global scalars buses
  set ports {}
  foreach name $names {
    if {[dict exists $scalars $name]} {
      lappend ports [dict get $scalars $name]
      dict unset scalars $name
    } elseif {[dict exists $buses $name]} {
      set bits [dict get $buses $name]
      for {set bit 0} {$bit < [dict size $bits]} {incr bit} {
        if {![dict exists $bits $bit]} {
          error "pin plan: bus $name has [dict size $bits] bits but no bit $bit"
        }
        lappend ports [dict get $bits $bit]
      }
      dict unset buses $name
    } else {
      error "pin plan: no port $name, or it is in two interfaces"
    }
  }
  return $ports
}

# A run is a row of interfaces along one edge at one pitch, centred on a point and with one
# free slot between two interfaces. Bits go upward on the west and east edges and eastward
# on the south edge. A pin is the layer width across and as long as the layer's minimum area
# needs (0.024 x 0.084 um on M4 and M5), as place_pins makes it.
proc place_run {edge layer_name centre2 pitch interfaces} {
  global block tech band_bottom band_top m7_bands
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "south"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [$block getDbUnitsPerMicron]
  set step_pitch [expr {round($pitch * $dbu)}]
  if {$step_pitch % $step != 0} {
    error "pin plan: pitch $pitch um is no multiple of the $layer_name track pitch"
  }

  set ports {}
  set slots {}
  set slot 0
  foreach names $interfaces {
    foreach bterm [interface_ports $names] {
      lappend ports $bterm
      lappend slots $slot
      incr slot
    }
    incr slot
  }
  set span [expr {([lindex $slots end] - [lindex $slots 0]) * $step_pitch}]
  set start [expr {$origin + ($centre2 - $span - 2 * $origin + $step) / (2 * $step) * $step}]
  set half [expr {[$layer getWidth] / 2}]
  set depth [expr {int(ceil([$layer getArea] * $dbu * $dbu / [$layer getWidth]))}]
  set low [expr {$start - $half}]
  set high [expr {$start + $span + $half}]
  set label "[llength $ports] pins from [join [lmap names $interfaces {lindex $names 0}] {, }] at $pitch um"

  # fit
  set die [$block getDieArea]
  if {$edge eq "south"} {
    if {$low < [$die xMin] || $high > [$die xMax]} {
      error "pin plan: $label run past the die on the south edge"
    }
    foreach band $m7_bands {
      if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
        error "pin plan: $label reach under the M7 band at [ord::dbu_to_microns [lindex $band 0]] um"
      }
    }
  } elseif {$low < $band_bottom || $high > $band_top} {
    error "pin plan: $label need [ord::dbu_to_microns [expr {$high - $low}]] um, more than the\
      [ord::dbu_to_microns [expr {$band_top - $band_bottom}]] um logic band on the $edge edge"
  }

  foreach bterm $ports slot $slots {
    set at [expr {$start + $slot * $step_pitch}]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    switch $edge {
      west {
        odb::dbBox_create $bpin $layer [$die xMin] [expr {$at - $half}] [expr {[$die xMin] + $depth}] [expr {$at + $half}]
      }
      east {
        odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] [expr {$at - $half}] [$die xMax] [expr {$at + $half}]
      }
      south {
        odb::dbBox_create $bpin $layer [expr {$at - $half}] [$die yMin] [expr {$at + $half}] [expr {[$die yMin] + $depth}]
      }
    }
    $bpin setPlacementStatus FIRM
  }
  puts [format "pin plan %-5s %s %s, %s to %s (%.3f to %.3f um)" $edge $layer_name $label \
    [[lindex $ports 0] getName] [[lindex $ports end] getName] \
    [ord::dbu_to_microns $start] [ord::dbu_to_microns [expr {$start + $span}]]]
}

# west and east edges, centred on the logic band
set side_pitch 0.480
set west_run {{fig_valid fig_ready fig_data}}
set east_run {{shot_valid shot_ready shot_data}}
place_run west M4 $band_centre2 $side_pitch $west_run
place_run east M4 $band_centre2 $side_pitch $east_run

# south edge
# The scan chains stripe the whole width, so the test ports take the middle pin channel.
# The register bridge, the clk_reg flops and both reset synchronizers sit in the east
# channel, and the clocks and resets go there with the register port. That puts clk_core
# nearer the centre of its flops than the west end of the edge would.
set south_pitch 0.192
set test_run {{scan_en test_mode scan_in scan_out}}
set register_run {{clk_core clk_reg rst_core_n rst_reg_n} {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}}
place_run south M5 [lindex $channel_centre2 1] $south_pitch $test_run
place_run south M5 [lindex $channel_centre2 2] $south_pitch $register_run

set unplanned [concat [dict keys $scalars] [dict keys $buses]]
if {[llength $unplanned]} {
  error "pin plan: no place for [join $unplanned {, }]"
}
