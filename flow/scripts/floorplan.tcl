set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

# netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
set corner SS
source $script_dir/read_liberty.tcl
read_verilog $::env(NETLIST)
link_design ssa

set block [ord::get_db_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The width is a multiple of the site (0.054) and of the M3 and M5 pitches, the height
# a multiple of the row (0.27) and of the M4 pitch.
# Once settings.tcl gives core_outline {width height}, the outline is frozen and no
# longer follows the netlist.
if {[info exists core_outline]} {
  lassign $core_outline core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set width_step 0.432
  set height_step 2.16
  set core_width [expr {round(sqrt($core_area / $core_aspect) / $width_step) * $width_step}]
  set core_height [expr {round($core_area / $core_width / $height_step) * $height_step}]
}
set core_width [format %.3f $core_width]
set core_height [format %.3f $core_height]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%, aspect %.3f" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_height / $core_width}]]

# macro roles from instance names
set banks [dict create]
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram7_256x32"} {
    lappend tables $inst
    continue
  }
  if {$master ne "fakeram_256x128"} {
    continue
  }
  if {[regexp -nocase {buffer_?x} $name]} {
    set role X
  } elseif {[regexp -nocase {buffer_?y} $name]} {
    set role Y
  } elseif {[regexp -nocase {queue} $name]} {
    set role Q
  } else {
    error "macro $name belongs to no sort buffer or output queue"
  }
  if {![regexp -nocase {bank_?\[?([0-9]+)} $name -> index] && ![regexp {\[([0-9]+)\]} $name -> index]} {
    error "no bank index in macro name $name"
  }
  if {[dict exists $banks $role$index]} {
    error "macros [[dict get $banks $role$index] getName] and $name both map to $role$index"
  }
  dict set banks $role$index $inst
}
foreach role {X0 X1 X2 X3 Y0 Y1 Y2 Y3 Q0 Q1 Q2 Q3} {
  if {![dict exists $banks $role]} {
    error "no fakeram_256x128 found for bank $role"
  }
}
if {[llength $tables] != 1} {
  error "expected one fakeram7_256x32, found [llength $tables]"
}
set table [lindex $tables 0]
foreach role [lsort [dict keys $banks]] {
  puts [format "macro %s  %s" $role [[dict get $banks $role] getName]]
}
puts [format "macro T   %s" [$table getName]]

# macro rows
# Pins of a fakeram are on its west edge with the read data at the bottom. Facing pins
# across each channel and read data toward the logic band gives MY and R0 in the north
# row, R180 and MX in the south row.
set ram_master [[dict get $banks X0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set pair_width [expr {2 * $ram_width + $pin_channel}]
set back_gap [expr {($core_width - 3 * $pair_width) / 2}]
if {$back_gap < 0} {
  error "core width $core_width um holds no three macro pairs of $pair_width um"
}
set north_y [expr {$core_ury - $ram_height}]
set south_y $core_lly
set pair 0
foreach {north_left north_right south_left south_right} {X0 Y0 X2 Y2  X1 Y1 X3 Y3  Q0 Q1 Q2 Q3} {
  set left_x [expr {$core_llx + $pair * ($pair_width + $back_gap)}]
  set right_x [expr {$left_x + $ram_width + $pin_channel}]
  place_macro -macro_name [[dict get $banks $north_left] getName] -location [list $left_x $north_y] -orientation MY
  place_macro -macro_name [[dict get $banks $north_right] getName] -location [list $right_x $north_y] -orientation R0
  place_macro -macro_name [[dict get $banks $south_left] getName] -location [list $left_x $south_y] -orientation R180
  place_macro -macro_name [[dict get $banks $south_right] getName] -location [list $right_x $south_y] -orientation MX
  incr pair
}

# sub-field table in the logic band near the east edge, pins west
set logic_low [expr {$south_y + $ram_height}]
set logic_high $north_y
set table_width [ord::dbu_to_microns [[$table getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[$table getMaster] getHeight]]
place_macro -macro_name [$table getName] \
  -location [list [expr {$core_urx - $table_east_gap - $table_width}] [expr {($logic_low + $logic_high - $table_height) / 2}]] \
  -orientation R0

set halo [ord::microns_to_dbu $macro_halo]
foreach role [concat [lsort [dict keys $banks]] T] {
  set inst [expr {$role eq "T" ? $table : [dict get $banks $role]}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "placed %-2s %-5s at %8.3f %8.3f to %8.3f %8.3f" $role [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts [format "pin channel %.3f um, back gap %.3f um, logic band %.3f um" \
  [expr {[ord::dbu_to_microns [[[dict get $banks Y0] getBBox] xMin]] - [ord::dbu_to_microns [[[dict get $banks X0] getBBox] xMax]]}] \
  [expr {[ord::dbu_to_microns [[[dict get $banks X1] getBBox] xMin]] - [ord::dbu_to_microns [[[dict get $banks Y0] getBBox] xMax]]}] \
  [expr {$logic_high - $logic_low}]]

# M7 reservation
# Six bands run the full die height, each against the back edge of a macro column and
# clear of its pin channel. A band holds a whole number of tracks, with its edges half a
# pitch outside them.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set core_box [$block getCoreArea]
set core_tracks 0
foreach x $m7_tracks {
  if {$x >= [$core_box xMin] && $x <= [$core_box xMax]} {
    incr core_tracks
  }
}
set reserved_tracks [expr {int(ceil($core_tracks * $m7_reserved_fraction - 1e-9))}]
set band_tracks [expr {($reserved_tracks + $m7_band_count - 1) / $m7_band_count}]
set die_box [$block getDieArea]
set bands {}
foreach role {X0 Y0 X1 Y1 Q0 Q1} {
  set box [[dict get $banks $role] getBBox]
  if {[string match X* $role] || $role eq "Q0"} {
    foreach x $m7_tracks {
      if {$x - $m7_pitch / 2 >= [$box xMin]} {
        set first $x
        break
      }
    }
    set last [expr {$first + ($band_tracks - 1) * $m7_pitch}]
  } else {
    foreach x $m7_tracks {
      if {$x + $m7_pitch / 2 <= [$box xMax]} {
        set last $x
      }
    }
    set first [expr {$last - ($band_tracks - 1) * $m7_pitch}]
  }
  set band_low [expr {$first - $m7_pitch / 2}]
  set band_high [expr {$last + $m7_pitch / 2}]
  if {$band_low < [$box xMin] || $band_high > [$box xMax]} {
    error "M7 band of $band_tracks tracks does not fit over macro $role"
  }
  odb::dbObstruction_create $block $m7 $band_low [$die_box yMin] $band_high [$die_box yMax]
  lappend bands $band_low $band_high
}
puts [format "M7 tracks in core %d, reserved %d needed, %d bands of %d tracks (%.3f um), %d reserved" \
  $core_tracks $reserved_tracks $m7_band_count $band_tracks \
  [ord::dbu_to_microns [expr {$band_tracks * $m7_pitch}]] [expr {$m7_band_count * $band_tracks}]]
foreach {low high} $bands {
  puts [format "M7 band %8.3f to %8.3f" [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# placement blockages between the backs of neighbouring pairs
foreach {west east} {Y0 X1  Y1 Q0  Y2 X3  Y3 Q2} {
  set west_box [[dict get $banks $west] getBBox]
  set east_box [[dict get $banks $east] getBBox]
  create_blockage -region [list \
    [ord::dbu_to_microns [$west_box xMax]] [expr {[ord::dbu_to_microns [$west_box yMin]] - $macro_halo}] \
    [ord::dbu_to_microns [$east_box xMin]] [expr {[ord::dbu_to_microns [$west_box yMax]] + $macro_halo}]]
}

# rows and taps
# Rows under 14 um beside a macro are dropped: the back gaps are blocked anyway, and
# a short row elsewhere would hold more taps than cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
foreach blockage [$block getBlockages] {
  set blocked [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$blocked xMin] && [$box xMax] <= [$blocked xMax] &&
        [$box yMin] >= [$blocked yMin] && [$box yMax] <= [$blocked yMax]} {
      odb::dbRow_destroy $row
    }
  }
}
set tap_vt R
foreach inst [$block getInsts] {
  if {[regexp {^DFF.*_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> tap_vt]} {
    break
  }
}
# distance as in the platform's tapcell.tcl
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$tap_vt \
  -endcap_master TAPCELL_ASAP7_75t_$tap_vt \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set short_rows 0
foreach row [$block getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] dx]] < 14} {
    incr short_rows
  }
}
puts "rows [llength [$block getRows]], rows under 14 um $short_rows"

if {[file exists $script_dir/scan_swap.tcl]} {
  source $script_dir/scan_swap.tcl
}

# pins, fixed from here on
source $script_dir/pin_plan.tcl

report_design_area
write_db $build_dir/2_floorplan.odb
