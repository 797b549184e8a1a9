source $platform_dir/liberty_suppressions.tcl

set lib_dir $platform_dir/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
  }
}
foreach vt {L R SL} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}

# the kit has only a typical view of the macros
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
