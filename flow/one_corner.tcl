# one corner alone in the session, named by session_corner: with both
# corners loaded, OpenSTA gives generated clocks the slow corner's latency
# at the fast corner too
set lib_dir $::env(KIT_LIB_DIR)
set kit_corner [dict get {ss SS ff FF} $session_corner]
define_corners $session_corner
suppress_message STA 1212
foreach vt $::env(VT_FLAVORS) {
  set vt_name [string map {L LVT R RVT SL SLVT} $vt]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $session_corner $lib_dir/asap7sc7p5t_${group}_${vt_name}_${kit_corner}_nldm_$release.lib.gz
  }
  read_liberty -corner $session_corner $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${kit_corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty -corner $session_corner $lib_dir/$macro.lib
}
