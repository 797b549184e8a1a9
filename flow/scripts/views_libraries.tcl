# Each file is named with its version, as in read_corners.tcl, because the kit holds two
# releases of one fast library.
source $platform_dir/liberty_suppressions.tcl

set lib_dir $platform_dir/lib/NLDM
foreach vt {L R SL} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$version.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# the kit has only a typical view of the macros
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
