set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set views_dir $build_dir/views
file mkdir $views_dir

# reserved M7 bands
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    error "M7 obstruction at x [ord::dbu_to_microns [$box xMin]] um does not run the full die height"
  }
  lappend bands [list [$box xMin] [$box xMax]]
}
if {[llength $bands] != $m7_band_count} {
  error "found [llength $bands] M7 bands in the database, expected $m7_band_count"
}
set bands [lsort -integer -index 0 $bands]

# M7 outside the bands
proc microns {value} {
  string trimright [string trimright [format %.3f [ord::dbu_to_microns $value]] 0] .
}
set strips {}
set low [$die xMin]
foreach band $bands {
  lassign $band band_low band_high
  if {$band_low < $low} {
    error "M7 bands overlap at x [ord::dbu_to_microns $band_low] um"
  }
  if {$band_low > $low} {
    lappend strips [list $low $band_low]
  }
  set low $band_high
}
if {$low < [$die xMax]} {
  lappend strips [list $low [$die xMax]]
}

# abstract
# The writer covers every occupied layer over the whole block. The top level routes its
# bus through the bands on M7, so that layer is obstructed only between them.
set whole_lef $views_dir/ssa.whole.lef
write_abstract_lef -bloat_occupied_layers $whole_lef
set input [open $whole_lef]
set lines [split [read $input] "\n"]
close $input
file delete $whole_lef

set output_lines {}
set in_obs 0
set layer ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set layer ""
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer eq "M7"} {
      lappend output_lines $line
      foreach strip $strips {
        lassign $strip strip_low strip_high
        lappend output_lines [format "     RECT  %s %s %s %s ;" [microns $strip_low] [microns [$die yMin]] \
          [microns $strip_high] [microns [$die yMax]]]
      }
      incr replaced
      continue
    }
  }
  if {$in_obs && $layer eq "M7"} {
    continue
  }
  lappend output_lines $line
}
if {$replaced != 1} {
  error "the abstract has $replaced M7 obstruction groups, expected one"
}

set output [open $views_dir/ssa.lef.new w]
puts -nonewline $output [join $output_lines "\n"]
close $output
file rename -force $views_dir/ssa.lef.new $views_dir/ssa.lef

puts [format "M7 obstruction in %d strips beside %d bands" [llength $strips] [llength $bands]]
foreach band $bands {
  puts [format "M7 band %8.3f to %8.3f free" [ord::dbu_to_microns [lindex $band 0]] [ord::dbu_to_microns [lindex $band 1]]]
}
