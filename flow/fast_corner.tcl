# the fast corner alone, for hold repair: OpenSTA with both corners loaded
# gives the clocks behind the aclk divider the slow corner's latency here
set lib_dir $::env(KIT_LIB_DIR)
define_corners ff
suppress_message STA 1212
foreach vt $::env(VT_FLAVORS) {
  set vt_name [string map {L LVT R RVT SL SLVT} $vt]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner ff $lib_dir/asap7sc7p5t_${group}_${vt_name}_FF_nldm_$release.lib.gz
  }
  read_liberty -corner ff $lib_dir/asap7sc7p5t_SEQ_${vt_name}_FF_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty -corner ff $lib_dir/$macro.lib
}
