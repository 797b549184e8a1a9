# Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF. The SRAMs have only a
# typical view, which both corners share under the SDC's 10% derate.
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast

set lib_dir $platform_dir/lib/NLDM
foreach {corner_name corner} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner_name $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner_name $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  read_liberty -corner $corner_name $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner_name $lib_dir/fakeram7_256x32.lib
}
