set block [ord::get_db_block]
set db [ord::get_db]

# group mix
# Logic cells are taken in the regular threshold flavor and the flops in the flavor of the
# design's scan flops, so that a metal change neither adds low-threshold leakage nor mixes
# flop timing models.
set spare_mix {
  inv1  INVx1_ASAP7_75t_R
  inv2  INVx2_ASAP7_75t_R
  buf2  BUFx2_ASAP7_75t_R
  buf4  BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  xor2  XOR2x2_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_L
  flop1 SDFHx1_ASAP7_75t_L
}
set register_mix {
  regflop0 SDFHx1_ASAP7_75t_L
  regflop1 SDFHx1_ASAP7_75t_L
}
set spare_pitch 25.0
set register_groups 2

# inputs that tie high, so that each group's tie-high cell has loads too
set tied_high {nand2 and2}

# macros with their halos, and placement blockages
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  lappend macros $inst
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# logic band between the macro rows
set core [$block getCoreArea]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}

# band positions
# The grid is centred on the band, so the points farthest from a group are the centres of
# the grid squares, at half a pitch on each axis.
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set band_rows [expr {int(ceil(double($band_high - $band_low) / $pitch))}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {$band_low + ($band_high - $band_low - ($band_rows - 1) * $pitch) / 2}]
set positions {}
for {set row 0} {$row < $band_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend positions [list band [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}]]
  }
}

# boxes that touch a macro or a blockage
proc overlaps {box keepouts} {
  lassign $box x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 1
    }
  }
  return 0
}
# pin channel positions
# A channel faces two macros of one pair. It is narrower than the pitch, so its groups sit
# on its centre line, three to a channel. The gaps between the backs of two pairs are
# blocked and hold none.
set channel_groups 3
set channels {}
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap <= 0 || $gap > $pitch || [$west_box yMin] != [$east_box yMin] ||
        [[$west getMaster] getName] ne "fakeram_256x128" || [[$east getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
    set low [expr {max([$west_box yMin], [$core yMin])}]
    set high [expr {min([$west_box yMax], [$core yMax])}]
    set middle [expr {($low + $high) / 2}]
    if {![overlaps [list $x $middle [expr {$x + 1}] [expr {$middle + 1}]] $keepouts]} {
      lappend channels [list $x $low $high]
    }
  }
}
foreach channel [lsort -integer -index 0 [lsort -integer -index 1 $channels]] {
  lassign $channel x low high
  set height [expr {$high - $low}]
  for {set index 0} {$index < $channel_groups} {incr index} {
    lappend positions [list channel $x [expr {$low + (2 * $index + 1) * $height / (2 * $channel_groups)}]]
  }
}

# a point is dropped where its group's box would touch a macro or a blockage
set group_half_width [ord::microns_to_dbu 3.0]
set group_half_height [ord::microns_to_dbu 0.6]
set kept {}
foreach position $positions {
  lassign $position area x y
  set box [list [expr {$x - $group_half_width}] [expr {$y - $group_half_height}] \
    [expr {$x + $group_half_width}] [expr {$y + $group_half_height}]]
  if {[overlaps $box $keepouts]} {
    puts [format "spare_cells: %s point at %.3f %.3f dropped on a macro or blockage" $area \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    continue
  }
  lappend kept $position
}

# the register port's groups are those nearest its pins
set reg_pins {}
foreach bterm [$block getBTerms] {
  if {[string match reg_* [$bterm getName]] || [$bterm getName] in {clk_reg rst_reg_n}} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend reg_pins [list $x $y]
  }
}
if {[llength $reg_pins] == 0} {
  error "spare_cells: no register port pins placed"
}
set reg_x 0
set reg_y 0
foreach pin $reg_pins {
  incr reg_x [lindex $pin 0]
  incr reg_y [lindex $pin 1]
}
set reg_x [expr {$reg_x / [llength $reg_pins]}]
set reg_y [expr {$reg_y / [llength $reg_pins]}]
set by_distance {}
set index 0
foreach position $kept {
  lassign $position area x y
  lappend by_distance [list $index [expr {abs($x - $reg_x) + abs($y - $reg_y)}]]
  incr index
}
set register_indexes [lmap entry [lrange [lsort -integer -index 1 $by_distance] 0 [expr {$register_groups - 1}]] {lindex $entry 0}]

# nets the spare flops take
set core_clock [[$block findBTerm clk_core] getNet]
set reg_clock [[$block findBTerm clk_reg] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
foreach net [list $core_clock $reg_clock $enable_net] {
  if {$net eq "NULL"} {
    error "spare_cells: clk_core, clk_reg or scan_en has no net"
  }
}

# rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# occupied spans of a row, from the cells placed so far
set placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set cell [$inst getBBox]
    lappend placed_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
}
proc row_spans {row} {
  global placed_boxes
  set box [$row getBBox]
  set spans {}
  foreach cell $placed_boxes {
    lassign $cell x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend spans [list $x0 $x1]
    }
  }
  return $spans
}

# first free site at or after x with room for width
proc free_x {row spans x width site_width} {
  set box [$row getBBox]
  set origin [$box xMin]
  set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + (($high - $origin + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    return -1
  }
  return $x
}

# groups
# Each group fills two rows from the row that holds its point, west to east from a start
# half the group's row width west of the point. Spare cells are placed FIRM, so that placement
# works round them. Gates and ties are also marked don't-touch, so that no repair step resizes
# or removes them. The flops are not, because the chain stitch, the clock tree and hold repair
# on shift steps connect their pins, and the flow never picks a scan flop as a new size.
set untouchable {}
set group_count 0
set cell_count 0
set cell_area 0
set index 0
foreach position $kept {
  lassign $position area x y
  set group [format g%02d $index]
  set mix $spare_mix
  if {$index in $register_indexes} {
    set mix [concat $spare_mix $register_mix]
  }

  set row_y -1
  dict for {low members} $rows {
    set height [[[lindex $members 0] getBBox] dy]
    if {$low <= $y && $y < $low + $height} {
      set row_y $low
    }
  }
  if {$row_y < 0} {
    error "spare_cells: no row under group $group at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  set row_height [[[lindex [dict get $rows $row_y] 0] getBBox] dy]

  set width 0
  foreach {cell master_name} $mix {
    incr width [[$db findMaster $master_name] getWidth]
  }
  set start [expr {$x - $width / 4}]

  set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tielo]
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] spare_${group}_tiehi]
  set low_net [odb::dbNet_create $block spare_${group}_low]
  set high_net [odb::dbNet_create $block spare_${group}_high]
  [$tie_low findITerm L] connect $low_net
  [$tie_high findITerm H] connect $high_net
  set insts [list $tie_low $tie_high]
  foreach {cell master_name} $mix {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$cell]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect [expr {[string match reg* $cell] ? $reg_clock : $core_clock}]
      } elseif {$pin eq "SE"} {
        $iterm connect $enable_net
      } elseif {$pin eq "SI"} {
        continue
      } elseif {$cell in $tied_high} {
        $iterm connect $high_net
      } else {
        $iterm connect $low_net
      }
    }
    lappend insts $inst
  }

  # place, two rows
  set row_index 0
  set cursor $start
  foreach inst $insts {
    set master [$inst getMaster]
    while {1} {
      set row_low [expr {$row_y + $row_index * $row_height}]
      if {![dict exists $rows $row_low]} {
        error "spare_cells: group $group runs off the rows"
      }
      set row ""
      foreach segment [dict get $rows $row_low] {
        set segment_box [$segment getBBox]
        if {[$segment_box xMin] <= $cursor && $cursor < [$segment_box xMax]} {
          set row $segment
        }
      }
      if {$row eq ""} {
        error "spare_cells: no row of group $group at [ord::dbu_to_microns $cursor] [ord::dbu_to_microns $row_low]"
      }
      set spans [row_spans $row]
      set place_x [free_x $row $spans $cursor [$master getWidth] $site_width]
      if {$place_x >= 0 && ($row_index > 0 || $place_x + [$master getWidth] <= $start + $width / 2 + $site_width)} {
        break
      }
      incr row_index
      set cursor $start
      if {$row_index > 3} {
        error "spare_cells: no room for group $group"
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $place_x $row_low
    $inst setPlacementStatus FIRM
    if {![$master isSequential]} {
      lappend untouchable $inst
    }
    set cell [$inst getBBox]
    lappend placed_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    set cursor [expr {$place_x + [$master getWidth]}]
    incr cell_count
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
  lappend untouchable $low_net $high_net
  puts [format "spare_cells: %s %-7s at %8.3f %8.3f  %2d cells%s" $group $area \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $insts] \
    [expr {$index in $register_indexes ? ", with clk_reg flops" : ""}]]
  incr group_count
  incr index
}

# Supply pins are connected ahead of the don't-touch mark, which global_connect respects.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}

set dbu [$block getDbUnitsPerMicron]
puts [format "spare_cells: %d groups, %d cells, %.1f um2" $group_count $cell_count \
  [expr {double($cell_area) / $dbu / $dbu}]]
