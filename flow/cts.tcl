source flow/platform.tcl
source flow/checks.tcl
source flow/divided_clocks.tcl
source constraints/clock_pins.tcl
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

read_db $::env(BUILD_DIR)/scan/$design.odb
read_flow_sdc
set_flow_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
step_done read

# the platform estimates clock wires at 51 ohm/um, far above the layers
# that the clock nets are routed on
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
proc pin_net {pin} {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  return [[$inst findITerm [file tail $pin]] getNet]
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the tree builder gives macros a tree of their own, clocked well ahead of
# the registers, so the macros' clock pins leave their roots here and join
# the register tree's nearest leaf after the tree is built
set held_macro_pins {}
foreach root [list $core_root $orx_root] {
  set net [pin_net $root]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend held_macro_pins [list $iterm $root]
      $iterm disconnect
    }
  }
}
utl::info FLW 30 "[llength $held_macro_pins] macro clock pins held off the tree"

# the aclk divider is clocked from a shallow tap near the mux, so that aclk
# registers arrive with the core_clk registers: find the register that drives
# the aclk root's functional input, through its inverter
set net [pin_net [file dirname $aclk_root]/B1]
set divider NULL
set between {}
while {$divider eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 31 "no register drives the aclk root's functional input"
  }
  if {[[$driver getMaster] isSequential]} {
    set divider $driver
  } else {
    lappend between $driver
    set net [[$driver findITerm A] getNet]
  }
}

# placement puts the test mux beside the aclk registers and leaves the
# divider by the core clock's root, with a data-sized inverter driving the
# wire between them: the mux and the cells between stand beside the divider,
# and the inverters take a clock cell, so that the aclk tree's root buffer
# drives that distance instead
set aclk_mux [[ord::get_db_block] findInst [file dirname $aclk_root]]
lassign [$divider getLocation] divider_x divider_y
foreach inst [concat $between [list $aclk_mux]] {
  $inst setLocation $divider_x $divider_y
  $inst setPlacementStatus PLACED
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(ACLK_INVERTER)]
  }
}
utl::info FLW 29 "aclk test mux and [llength $between] cells moved beside the divider"

foreach iterm [$divider getITerms] {
  if {[$iterm isClocked]} {
    set divider_clock $iterm
  }
}
$divider_clock disconnect
utl::info FLW 32 "aclk divider [$divider getName] held off the tree"

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -apply_ndr none
set tree_buffers [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]

# spare flops are left to no repair once the tree reaches them
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
step_done clock_tree

# nets of the tree below a root with their depth in buffers; the search
# passes clock gates, and marks what lies behind them as gated
proc tree_nets {net depth gated} {
  global tree_buffers
  set found [list [list $net $depth $gated]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $tree_buffers} {
      set next_gated $gated
    } elseif {[string match ICG* $master]} {
      set next_gated 1
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet] [expr {$depth + 1}] $next_gated]
      }
    }
  }
  return $found
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

# the net that passes nearest to a location, by its driver or by any of its sinks
proc nearest_net {nets location {by_sinks 0}} {
  lassign $location x y
  set best NULL
  set best_distance 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {$by_sinks ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      lassign [pin_location $iterm] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# the tree builder delays each mux clock gate to the arrival of its
# source's synchronizer registers, about 170 ps at SS on the clk_f1 side:
# both gates go back on their pins, so that the two branches stay alike,
# and the buffer chains left without a load are removed
foreach {source enable} [array get gate_enable] {
  set gate_clock [[$block findInst [file dirname $enable]] findITerm CLK]
  set net [$gate_clock getNet]
  set port_net [[$block findBTerm $source] getNet]
  $gate_clock disconnect
  $gate_clock connect $port_net
  set removed 0
  while {$net ne $port_net && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
    incr removed
  }
  utl::info FLW 37 "[file dirname $enable] on the $source pin, $removed buffers removed"
}

# the nearest leaf buffer of the registers to a location
proc nearest_leaf {root location} {
  global tree_buffers
  lassign $location pin_x pin_y
  set best NULL
  set best_distance ""
  foreach entry [tree_nets [pin_net $root] 0 0] {
    lassign $entry net depth gated
    if {$gated || ![drives_registers $net]} continue
    set leaf_buffer [driver_inst $net]
    if {$leaf_buffer eq "NULL" || [[$leaf_buffer getMaster] getName] ni $tree_buffers} continue
    if {[string match clkbuf_macro_* [$leaf_buffer getName]] || [string match clkbuf_branch_* [$leaf_buffer getName]]} continue
    lassign [pin_location [$leaf_buffer findITerm A]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  return $best
}

proc add_clock_buffer {name input location} {
  global block macro_buffer
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the banks' clock pins stand at the north end of their 84 um pin edges,
# far from any leaf, and the two banks that face each other across a
# channel have theirs within about 16 um: each channel gets a branch of
# two buffers, one beside the pins and one beside a tree buffer above the
# nearest leaf, so that no tree net is stretched to the banks. Every other
# macro clock pin gets a buffer of its own beside the pin, on the net that
# feeds the nearest leaf.
set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set channels {}
set count 0
foreach held $held_macro_pins {
  lassign $held iterm root
  set location [pin_location $iterm]
  if {[[[$iterm getInst] getMaster] getName] in $::env(BRANCH_MACROS)} {
    set joined 0
    foreach index [lsearch -all -exact [lmap channel $channels {lindex $channel 0}] $root] {
      lassign [lindex $channels $index] channel_root channel_pins
      lassign [pin_location [lindex $channel_pins 0]] x y
      if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) <= $::env(BRANCH_CHANNEL_WIDTH) * [$block getDbUnitsPerMicron]} {
        lset channels $index 1 [concat $channel_pins [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend channels [list $root [list $iterm]]
    }
    continue
  }
  set leaf_buffer [nearest_leaf $root $location]
  set parent [expr {$leaf_buffer eq "NULL" ? [pin_net $root] : [[$leaf_buffer findITerm A] getNet]}]
  set buffer [add_clock_buffer clkbuf_macro_$count $parent $location]
  $iterm connect [[$buffer findITerm Y] getNet]
  incr count
  utl::info FLW 33 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] by [$buffer getName] on [$parent getName]"
}

set branches {}
set count 0
foreach channel $channels {
  lassign $channel root pins
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [pin_location $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set middle [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  set leaf_buffer [nearest_leaf $root $middle]
  set tap_driver [driver_inst [[$leaf_buffer findITerm A] getNet]]
  if {$tap_driver eq "NULL" || [[$tap_driver getMaster] getName] ni $tree_buffers} {
    utl::error FLW 43 "no tree buffer drives the net of [$leaf_buffer getName]"
  }
  set ancestors [list $tap_driver]
  while {1} {
    set above [driver_inst [[[lindex $ancestors end] findITerm A] getNet]]
    if {$above eq "NULL" || [[$above getMaster] getName] ni $tree_buffers} break
    lappend ancestors $above
  }
  set driver_buffer [add_clock_buffer clkbuf_branch_${count}_driver [[$tap_driver findITerm Y] getNet] [$tap_driver getLocation]]
  set pin_buffer [add_clock_buffer clkbuf_branch_${count}_pins [[$driver_buffer findITerm Y] getNet] $middle]
  foreach iterm $pins {
    $iterm connect [[$pin_buffer findITerm Y] getNet]
  }
  lappend branches [list $driver_buffer $pin_buffer $ancestors $pins]
  incr count
}

# the divider on the nearest free tree net at most ACLK_TAP_DEPTH buffers deep
set taps {}
foreach entry [tree_nets [pin_net $core_root] 0 0] {
  lassign $entry net depth gated
  if {!$gated && $depth <= $::env(ACLK_TAP_DEPTH)} {
    lappend taps $net
  }
}
set tap [nearest_net $taps [pin_location $divider_clock]]
$divider_clock connect $tap
utl::info FLW 34 "aclk divider on [$tap getName]"

# the forwarded register clock leaves from the aclk leaf nearest its port,
# so that the bus master's clock edge arrives with the aclk registers' and
# the bus inputs keep their hold margin
set forward_net [[$block findBTerm axi_aclk] getNet]
set forward_buffer [driver_inst $forward_net]
if {$forward_buffer eq "NULL" || ![string match BUF* [[$forward_buffer getMaster] getName]]} {
  utl::error FLW 38 "axi_aclk has no output buffer"
}
set leaves {}
foreach entry [tree_nets [pin_net $aclk_root] 0 0] {
  set net [lindex $entry 0]
  if {[drives_registers $net]} {
    lappend leaves $net
  }
}
set leaf [nearest_net $leaves [pin_location [$forward_buffer findITerm A]] 1]
set forward_input [$forward_buffer findITerm A]
$forward_input disconnect
$forward_input connect $leaf
utl::info FLW 39 "axi_aclk forwarded from [$leaf getName]"

# slow-corner arrivals of the branches in a session of their own: the
# registers' mean, each branch's pins, and the input and output of each
# tree buffer above its tap
proc branch_arrivals {branches} {
  global out
  set arrival_pins {}
  foreach branch $branches {
    lassign $branch driver_buffer pin_buffer ancestors pins
    foreach iterm $pins {
      lappend arrival_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach ancestor $ancestors {
      lappend arrival_pins [$ancestor getName]/A [$ancestor getName]/Y
    }
  }
  write_db $out/branch_trial.odb
  set arrival_log [exec env ARRIVAL_DB=$out/branch_trial.odb ARRIVAL_PINS=[lsort -unique $arrival_pins] \
    openroad -no_init -no_splash -threads 4 -exit flow/branch_arrivals.tcl 2>@1]
  file delete $out/branch_trial.odb
  if {![regexp -line {^MEAN core_clk (\S+)$} $arrival_log -> mean]} {
    utl::error FLW 41 "no registers' mean in the branch arrival session"
  }
  set arrival [dict create mean $mean]
  foreach {line pin time} [regexp -all -inline -line {^ARRIVAL (\S+) (\S+)$} $arrival_log] {
    dict set arrival $pin $time
  }
  return $arrival
}

# each branch is tried on the net that its nearest leaf's driver drives.
# With the branch's own delay from that trial, its first buffer moves
# beside the tree buffer whose input net, or the first driver's output,
# puts the banks nearest the registers' mean; the wire to the banks changes
# with the place, so the choice is measured and made again, three rounds at
# most
if {[llength $branches] > 0} {
  set taps {}
  foreach branch $branches {
    lappend taps [[lindex $branch 2 0] getName]/Y
  }
  for {set round 1} {$round <= 3} {incr round} {
    set arrival [branch_arrivals $branches]
    set mean [dict get $arrival mean]
    set moved 0
    foreach branch $branches index [lsearch -all $branches *] {
      lassign $branch driver_buffer pin_buffer ancestors pins
      set first_pin [lindex $pins 0]
      set bank [dict get $arrival [[$first_pin getInst] getName]/[[$first_pin getMTerm] getName]]
      set tap [lindex $taps $index]
      set branch_delay [expr {$bank - [dict get $arrival $tap]}]
      set best $tap
      set best_error [expr {abs($bank - $mean)}]
      set candidates [list [[lindex $ancestors 0] getName]/Y]
      foreach ancestor $ancestors {
        lappend candidates [$ancestor getName]/A
      }
      foreach candidate $candidates {
        set error [expr {abs([dict get $arrival $candidate] + $branch_delay - $mean)}]
        if {$error < $best_error - 1.0} {
          set best $candidate
          set best_error $error
        }
      }
      utl::info FLW 42 [format "round %d, %s: %.1f ps from %s with a branch delay of %.1f ps, registers' mean %.1f ps, next tap %s" \
        $round [$pin_buffer getName] $bank $tap $branch_delay $mean $best]
      if {$best eq $tap} continue
      set place [$block findInst [file dirname $best]]
      set input [$driver_buffer findITerm A]
      $input disconnect
      $input connect [[$place findITerm [file tail $best]] getNet]
      $driver_buffer setLocation {*}[$place getLocation]
      lset taps $index $best
      incr moved
    }
    if {$moved == 0} break
  }
  if {$moved > 0} {
    set arrival [branch_arrivals $branches]
  }

  set log [open $reports/branch_arrivals.txt w]
  puts $log [format "registers' mean %.1f ps" [dict get $arrival mean]]
  foreach branch $branches tap $taps {
    lassign $branch driver_buffer pin_buffer ancestors pins
    foreach iterm $pins {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      puts $log [format "%-32s %-24s %-40s %.1f ps" $name [$pin_buffer getName] $tap [dict get $arrival $name]]
    }
  }
  close $log
}

# port budgets follow the built tree: the constraints are read again with
# propagated clocks, so that input and output delays count from the mean
# register arrival
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
check_constrained
estimate_parasitics -placement

tee -quiet -file $reports/skew_before_repair.txt {report_clock_skew -digits 1}
report_corner_slack $reports/slack_before_repair.txt
step_done read_constraints

# slew, capacitance and fanout first, then setup, then hold at both
# corners with a margin
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
set before [llength [$block getInsts]]
hold_exempt_divided_clocks
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
utl::info FLW 35 "$hold_buffers cells added by hold repair"
global_connect
step_done repair_timing

detailed_placement
check_placement -verbose
check_macros
estimate_parasitics -placement
step_done detailed_placement

# triple width and wide-wire spacing on M6 and M7 for every tree net that drives no
# register; applied last, because repair stops on nets with a rule (ODB-0445)
set rule {}
foreach {layer width spacing} $::env(TRUNK_NDR) {
  dict set rule width $layer $width
  dict set rule spacing $layer $spacing
}
create_ndr -name clock_trunk -width [dict get $rule width] -spacing [dict get $rule spacing]
set ndr [$block findNonDefaultRule clock_trunk]
set trunk {}
foreach root [list $core_root $aclk_root $orx_root] {
  foreach entry [tree_nets [pin_net $root] 0 0] {
    set net [lindex $entry 0]
    if {![drives_registers $net] && [$net getName] ni $trunk} {
      $net setNonDefaultRule $ndr
      lappend trunk [$net getName]
    }
  }
}
set trunk_report [open $reports/trunk.txt w]
puts $trunk_report [join $trunk \n]
close $trunk_report
utl::info FLW 36 "[llength $trunk] trunk nets take the rule clock_trunk"

# reports
write_db $out/$design.unchecked.odb
report_corner_slack $reports/slack.txt
set hold_report [open $reports/hold_buffers.txt w]
puts $hold_report "$hold_buffers cells added by hold repair"
close $hold_report
tee -quiet -file $reports/skew.txt {report_clock_skew -digits 1}
tee -quiet -append -file $reports/skew.txt {report_clock_skew -hold -digits 1}
tee -quiet -file $reports/latency.txt {report_clock_latency -digits 1}
tee -quiet -file $reports/cts.txt {report_cts}
tee -quiet -file $reports/paths.txt {report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $reports/paths.txt {report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -quiet -file $reports/area.txt {report_design_area}
tee -quiet -file $reports/cells.txt {report_cell_usage -verbose}
step_done reports

check_supplies
write_db $out/$design.odb
file delete $out/$design.unchecked.odb
step_done supplies
close $steps
