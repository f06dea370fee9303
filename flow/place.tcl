source flow/platform.tcl
source flow/checks.tcl
source flow/units.tcl
set out $::env(STAGE_DIR)
set design $::env(DESIGN)
set corner $::env(REPORT_CORNER)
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

read_db $::env(BUILD_DIR)/pdn/$design.odb
read_flow_sdc
set_flow_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
step_done read

# scan flops: each flop takes its scan twin, with the scan data and enable
# pins tied low until the chains are stitched; the reset synchronizers'
# asynchronous stages have no twin and stay as they are
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster [lindex $::env(TIE_LOW) 0]]
set tie_pin [lindex $::env(TIE_LOW) 1]
set swapped 0
set tie_net NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} continue
  set scan_master [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  # one tie cell for every 32 flops in netlist order, which keeps a register's bits together
  if {$swapped % 32 == 0} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / 32}]]
    set tie_net [odb::dbNet_create $block scan_tie_[expr {$swapped / 32}]]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  [$scan_inst findITerm SE] connect $tie_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
utl::info FLW 20 "$swapped flops swapped to scan flops"

# buffers at the ports; the test inputs are held by case analysis, so they get theirs by hand
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}
global_connect

check_constrained
step_done scan_and_checks

# global placement; with the stock step coefficient of 1.05 the placer
# oscillated near an overflow of 0.13 and diverged (GPL-0323)
set placement_args [list -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD) \
  -max_phi_coef $::env(GPL_MAX_PHI_COEF)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven \
    -timing_driven_net_reweight_overflow $::env(GPL_REWEIGHT_OVERFLOW) \
    -keep_resize_below_overflow $::env(GPL_KEEP_RESIZE_OVERFLOW)
}
global_placement {*}$placement_args

estimate_parasitics -placement
report_worst_slack -max -digits 1
step_done global_placement

if {$::env(PLACE_STEPS) eq "global"} {
  check_macros
  check_supplies 0
  report_unit_cells $reports/cells_by_unit.txt
  write_db $out/$design.odb
  exit
}

# electrical repair and setup repair at the slow corner
repair_design
report_worst_slack -max -digits 1
step_done repair_design

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
global_connect
step_done repair_timing

# legal placement; optimize_mirroring is left out, because two runs of one
# input came out with 1 to 4 cells mirrored differently by it
detailed_placement

# metal revision: beside each bit's tie, a tie of the other value, so that
# metal alone can move the bit. The new ties start on their partners and
# legalization moves them to the nearest free sites; all eight and the
# bits' nets are left to no repair
set metal_ties [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match $::env(METAL_TIE_PATTERN) [$inst getName]] && [string match TIE* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]] {$block findInst $name}]
if {[llength $metal_ties] != $::env(METAL_TIE_BITS)} {
  utl::error FLW 34 "expected $::env(METAL_TIE_BITS) metal revision ties, found [llength $metal_ties]"
}
set bit 0
foreach tie $metal_ties {
  set other [expr {[string match TIELO* [[$tie getMaster] getName]] ? [lindex $::env(TIE_HIGH) 0] : [lindex $::env(TIE_LOW) 0]}]
  set partner [odb::dbInst_create $block [[ord::get_db] findMaster $other] metal_revision_spare_$bit]
  $partner setLocation {*}[$tie getLocation]
  $partner setPlacementStatus PLACED
  $tie setPlacementStatus FIRM
  incr bit
}
global_connect
detailed_placement
set bit 0
foreach tie $metal_ties {
  set partner [$block findInst metal_revision_spare_$bit]
  $partner setPlacementStatus FIRM
  foreach inst [list $tie $partner] {
    $inst setDoNotTouch 1
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr bit
}

check_placement -verbose
check_macros
estimate_parasitics -placement
step_done detailed_placement

# reports at the slow corner in the main mode; a copy of the database first
write_db $out/$design.unchecked.odb
tee -quiet -file $reports/wns.txt {report_worst_slack -max -digits 1}
tee -quiet -append -file $reports/wns.txt {report_tns -max -digits 1}
tee -quiet -file $reports/paths.txt [list report_checks -path_delay max -corner $corner -group_path_count 20 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1]
tee -quiet -file $reports/endpoints.txt [list report_checks -path_delay max -corner $corner -group_path_count 200 -format end]
tee -quiet -file $reports/area.txt {report_design_area}
tee -quiet -file $reports/cells.txt {report_cell_usage -verbose}
report_unit_cells $reports/cells_by_unit.txt

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
set slvt_report [open $reports/slvt.txt w]
puts $slvt_report [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
close $slvt_report
if {$share > $::env(SLVT_MAX_PCT)} {
  utl::error FLW 21 [format "SLVT share %.1f%% above %s%%" $share $::env(SLVT_MAX_PCT)]
}

step_done reports

# the grid check after the reports: its power analysis leaves the timing corners unset
check_supplies
write_db $out/$design.odb
write_def $out/$design.def
file delete $out/$design.unchecked.odb
step_done supplies
close $steps
