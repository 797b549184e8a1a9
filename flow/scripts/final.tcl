set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

# The 928 MHz revision passes the database of its threshold swap stage, and the 960 MHz
# revision links its last round as 6_eco.odb.
if {[info exists ::env(FINAL_INPUT)]} {
  read_db $::env(FINAL_INPUT)
} else {
  read_db $build_dir/6_eco.odb
}
set block [ord::get_db_block]

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER*} $build_dir/6_final.v

# layout stream
# KLayout reads the DEF through the LEFs named in the technology file, and resolves a
# relative LEF path from the DEF's folder, where a wrong path loses every via with only a
# warning. The technology file for this run therefore names them by absolute path.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram7_256x32.lef
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach lef $lef_files {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set technology_file $build_dir/6_final.lyt
set output [open $technology_file w]
puts -nonewline $output $technology
close $output

# The fakerams have no layout in the kit and stay empty cells.
set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$technology_file \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
