# with both corners in one session, OpenSTA gives the clocks behind the aclk
# divider the slow corner's latency at the fast corner too, so hold checks
# that they capture read about their whole insertion delay too pessimistic:
# the flow leaves those to the ECO stage's session of the fast corner alone
proc hold_exempt_divided_clocks {} {
  set_false_path -hold -to [get_clocks {aclk axi_aclk}]
}
