source flow/platform.tcl
source flow/metal_eco_wires.tcl
set out $::env(METAL_ECO_ROUTE_DIR)
set reports $out/reports
file mkdir $reports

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

# the layout with the new connections, read from DEF and not from the
# database, on which sessions with nets made special have crashed
read_kit_lefs
read_def $::env(METAL_ECO_ROUTE_DEF)
set block [ord::get_db_block]
set file [open $::env(METAL_ECO_ROUTE_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file
step_done read

# every other signal net is held as a special net with its own shapes, so
# that only the changed nets are routed and the rest stay obstacles
set held 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend open_nets $net
  } else {
    hold_net $net
    incr held
  }
}
utl::info FLW 92 "$held nets held as special nets, [llength $open_nets] to route"
step_done hold

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
global_route -allow_congestion -verbose
step_done global_route
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
step_done detailed_route

# the new wires, and the block vias that they use
set file [open $out/wires.txt w]
set vias [dict create]
foreach net $open_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lines [wire_text $wire]
  foreach line $lines {
    if {[lindex $line 0] eq "via"} {
      dict set vias [lindex $line 1] [via_text [$block findVia [lindex $line 1]]]
    }
  }
  puts $file [list net [$net getName] $lines]
}
dict for {name boxes} $vias {
  puts $file [list via $name $boxes]
}
close $file
step_done write
close $steps
