source flow/platform.tcl
source flow/checks.tcl
source flow/extract.tcl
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

read_db $::env(BUILD_DIR)/groute/$design.odb
if {![grt::have_routes]} {
  utl::error FLW 60 "the database holds no global routes"
}
step_done read

# signal nets on M2 to M7 with pin access on M1, clock nets on their own
# layers, along the global routes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
write_db $out/$design.routed.odb
step_done detailed_route

tee -quiet -file $reports/antennas.txt {check_antennas -verbose}
step_done antennas

# fill every free site; the decaps lie under no wire, since cells use M1 only
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
step_done fill

check_supplies
write_db $out/$design.odb
step_done write

# parasitics for the ECO stage, after the database is written, because
# extraction drops the router's patches
extract_routed $out/$design.spef
step_done extract
close $steps
