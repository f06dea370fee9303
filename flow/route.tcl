source flow/platform.tcl
source flow/checks.tcl
source flow/divided_clocks.tcl
set out $::env(STAGE_DIR)
set design $::env(DESIGN)
set reports $out/reports

# run time of each step, and resident memory at its end
set step_start [clock seconds]
set steps [open $reports/steps.txt w]
proc step_done {name} {
  global step_start steps
  set now [clock seconds]
  set rss [lindex [exec ps -o rss= -p [pid]] 0]
  puts $steps [format "%-24s %6d s %8.1f MB" $name [expr {$now - $step_start}] [expr {$rss / 1024.0}]]
  flush $steps
  set step_start $now
}

# setup and hold, worst and total, at each corner
proc report_corner_slack {file} {
  set report [open $file w]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $report [format "%-3s %-6s wns %8.1f ps  tns %10.1f ps" $corner $check [expr {min($worst, 0.0)}] $total]
      puts $report [format "%-3s %-6s worst slack %8.1f ps" $corner $check $worst]
    }
  }
  close $report
}

# the tree is built: clocks are propagated and port budgets count from the
# mean register arrival
read_db $::env(BUILD_DIR)/cts/$design.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_parasitics
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
step_done read

# signal nets on M2 to M7, clock nets on their own layers; the trunk's
# non-default rule comes from the tree stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
tee -quiet -file $reports/groute.txt [list global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose]
step_done global_route

# repair with the global routes' parasitics; cells that repair adds or
# resizes are legalized and their nets routed again
estimate_parasitics -global_routing
report_corner_slack $reports/slack_before_repair.txt
set_flow_dont_use
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
hold_exempt_divided_clocks
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
global_connect
step_done repair

# timing with the global routes' parasitics
estimate_parasitics -global_routing
report_corner_slack $reports/slack.txt
tee -quiet -file $reports/skew.txt {report_clock_skew -digits 1}
tee -quiet -file $reports/paths.txt {report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $reports/paths.txt {report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -quiet -file $reports/electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $reports/area.txt {report_design_area}
check_placement -verbose
step_done reports

check_supplies
write_guides $out/$design.guide
write_db $out/$design.odb
write_def $out/$design.def
step_done write
close $steps
