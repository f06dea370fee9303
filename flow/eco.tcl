source flow/platform.tcl
source flow/checks.tcl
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

read_db $::env(BUILD_DIR)/droute/$design.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_parasitics
set_flow_dont_use
read_spef -corner ss $::env(BUILD_DIR)/droute/$design.spef
read_spef -corner ff $::env(BUILD_DIR)/droute/$design.spef
report_corner_slack $reports/slack_before.txt
step_done read

# the routed database's last setup and hold misses: cells are added or
# resized in place, the fill gives way, and only the changed nets are
# routed again
set block [ord::get_db_block]
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the wires of every net on a new, resized or moved cell are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 80 "$changed cells new or changed by the ECO, [llength $touched] nets routed again"
step_done repair

detailed_route -output_drc $reports/drc.rpt -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
step_done detailed_route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
step_done fill

check_supplies
write_db $out/$design.odb
step_done write

# timing after the ECO, extracted once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$design.spef
read_spef -corner ss $out/$design.spef
read_spef -corner ff $out/$design.spef
report_corner_slack $reports/slack.txt
tee -quiet -file $reports/paths.txt {report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $reports/paths.txt {report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -quiet -file $reports/electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
step_done reports
close $steps
