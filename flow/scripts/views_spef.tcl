set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

read_db $build_dir/6_final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# The kit has a single extraction rule set, so this one SPEF serves the slow, typical
# and fast corners alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ssa.spef.new

# write_spef only warns when nothing was extracted, as on a database without routing.
if {![file exists $views_dir/ssa.spef.new] || [file size $views_dir/ssa.spef.new] == 0} {
  error "no parasitics were extracted from $build_dir/6_final.odb"
}
file rename -force $views_dir/ssa.spef.new $views_dir/ssa.spef
