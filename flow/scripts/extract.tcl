set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a
# session of its own that writes nothing but the SPEF.
read_db $build_dir/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
