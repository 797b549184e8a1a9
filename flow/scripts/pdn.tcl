set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 landings only between the reserved bands
set core_box [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core_box xMin]]
set band_edges {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend band_edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set band_edges [lsort -real -index 0 $band_edges]
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 5.4
set m7_set [expr {2 * $m7_width + $m7_spacing}]
set gap_low $core_llx
foreach edges [concat $band_edges [list [list [ord::dbu_to_microns [$core_box xMax]] {}]]] {
  set usable [expr {[lindex $edges 0] - $gap_low - 2 * $m7_band_clearance}]
  if {$usable >= $m7_set} {
    set count [expr {int(($usable - $m7_set) / $m7_pitch) + 1}]
    set used [expr {($count - 1) * $m7_pitch + $m7_set}]
    set offset [expr {$gap_low + $m7_band_clearance + ($usable - $used) / 2 - $core_llx}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
      -offset $offset -number_of_straps $count
  }
  set gap_low [lindex $edges 1]
}

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# vias
# M6 to M7 and M8 to M9 arrays at the stock cut pitch break the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids: fakeram supply pins are horizontal M4 bars across the whole macro
define_pdn_grid -name rams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# The kit gives M8 and M9 no resistance, which stops any later drop analysis, so they
# take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
write_db $build_dir/3_pdn.odb

