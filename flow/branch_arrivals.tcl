# clock arrival at the slow corner alone, for the tree stage's bank
# branches: with both corners in one session a generated clock's latency
# mixes them, so the tree stage asks this session instead
set session_corner ss
source flow/one_corner.tcl
source flow/checks.tcl
read_db $::env(ARRIVAL_DB)

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# registers' mean, then the rise arrival at each pin asked for
lassign [::clock_arrival::measure core_clk] name pins means
puts "MEAN core_clk [expr {[dict get $means $session_corner] * 1e12}]"
foreach pin_name $::env(ARRIVAL_PINS) {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals core_clk $session_corner]} {
    utl::error FLW 40 "no core_clk arrival at $pin_name"
  }
  puts "ARRIVAL $pin_name [expr {[dict get $arrivals core_clk $session_corner] * 1e12}]"
}
