# the routed database's clock-pin slew and last setup and hold misses, one
# session a step: clock pins at the slow corner, setup with both corners,
# hold with one corner a session (functional at the fast corner, shift at
# the fast and at the slow corner), routing, hold again on the new route's
# wires in the same three sessions with only the new nets routed after,
# then SLVT swaps on the routed wires at the slow corner and their hold at
# the fast corner in each mode
set step $::env(ECO_STEP)
set sessions {
  clock {corner ss mode func_f1 input droute/brora_dpd}
  setup {corner both mode func_f1 input eco/clock}
  hold {corner ff mode func_f1 input eco/setup}
  shift_hold_ff {corner ff mode scan_shift input eco/hold}
  shift_hold_ss {corner ss mode scan_shift input eco/shift_hold_ff}
  route {corner both mode func_f1 input eco/shift_hold_ss}
  routed_hold {corner ff mode func_f1 input eco/route wires eco/route}
  routed_shift_hold_ff {corner ff mode scan_shift input eco/routed_hold wires eco/route}
  routed_shift_hold_ss {corner ss mode scan_shift input eco/routed_shift_hold_ff wires eco/route}
  reroute {corner both mode func_f1 input eco/routed_shift_hold_ss}
  setup_vt {corner ss mode func_f1 input eco/reroute}
  hold_vt_func_f1 {corner ff mode func_f1 input eco/setup_vt}
  hold_vt_func_f2 {corner ff mode func_f2 input eco/setup_vt}
  hold_vt_scan_shift {corner ff mode scan_shift input eco/setup_vt}
}
set session [dict get $sessions $step]
if {[dict get $session corner] eq "both"} {
  source flow/platform.tcl
  set corners {ss ff}
} else {
  set session_corner [dict get $session corner]
  source flow/one_corner.tcl
  set corners [list $session_corner]
}
set ::env(FLOW_SDC) constraints/[dict get $session mode].sdc
source flow/checks.tcl
source flow/extract.tcl
source flow/divided_clocks.tcl
set out $::env(STAGE_DIR)
set design $::env(DESIGN)
set reports $out/reports

# setup and hold, worst and total, at each corner of the session
proc report_corner_slack {file} {
  global corners
  set report [open $file w]
  foreach corner $corners {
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

proc read_timing {spef} {
  global corners
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  if {[string match *scan_shift* $::env(FLOW_SDC)]} {
    time_gates_open
  }
}

# in shift the clock gates' test input is held high, and opensta then drops
# the kit gate's only rising arc, so core_clk's latency started after the
# gates and shift hold read 60 ps off the sign-off's (r11: +56.1 against
# -3.5 ps into u_obs/u_ack_sync); the test input is held low with the enable
# free, as the gate times when open
proc time_gates_open {} {
  # the constants are known once timing has been updated
  sta::worst_slack_cmd max
  set opened 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate [$inst getName]
    set test_input [get_pins $gate/SE]
    if {[sta::pin_sim_logic_value $test_input] ne "1"} continue
    set_case_analysis 0 $test_input
    if {[sta::pin_sim_logic_value [get_pins $gate/ENA]] ne "X"} {
      utl::error FLW 52 "$gate: enable held in shift, so the gate has no rising arc to time"
    }
    utl::info FLW 53 "clock gate $gate timed open in shift"
    incr opened
  }
  if {$opened == 0} {
    utl::error FLW 54 "no clock gate has its test input held high in shift"
  }
}

# clock pins whose routed slew is over the limit hang at the far end of a
# long tree or leaf wire; each group of them within a cluster's reach gets
# a tree buffer of its own at the group's centre
proc buffer_slow_clock_pins {file} {
  set limit $::env(ECO_CLOCK_SLEW_PS)
  set reach [expr {$::env(CTS_CLUSTER_DIAMETER) / 2.0}]
  set groups [dict create]
  set report [open $file w]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $slew]
    }
  }
  set count 0
  dict for {net entries} $groups {
    set clusters {}
    foreach entry $entries {
      lassign [pin_xy [lindex $entry 0]] x y
      set placed 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i] cx cy members
        if {abs($cx - $x) + abs($cy - $y) <= $reach} {
          lappend members $entry
          set n [llength $members]
          lset clusters $i [list [expr {$cx + ($x - $cx) / $n}] [expr {$cy + ($y - $cy) / $n}] $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $x $y [list $entry]]
      }
    }
    foreach cluster $clusters {
      lassign $cluster cx cy members
      set pins {}
      foreach entry $members {
        lappend pins [lindex $entry 0]
      }
      set name eco_clkbuf_$count
      # a spare flop keeps its cell and place, and only its clock pin moves
      # to the new buffer, so its do-not-touch mark is lifted for the move
      set spares {}
      foreach pin $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
          lappend spares $inst
        }
      }
      insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net [get_nets $net] -load_pins $pins \
        -location [list $cx $cy] -buffer_name $name -net_name eco_clknet_$count
      foreach inst $spares {
        $inst setDoNotTouch 1
      }
      foreach entry $members {
        puts $report [format "%-56s %7.1f ps  %s  %s" [get_full_name [lindex $entry 0]] [lindex $entry 1] $net $name]
      }
      incr count
    }
  }
  puts $report "$count buffers for pins over $limit ps at the slow corner"
  close $report
  utl::info FLW 48 "$count clock buffers for pins over $limit ps"
}

proc pin_xy {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# the worst setup path's cells with their own delay, slowest first, each
# with its SLVT twin (same footprint and pins); cells already in SLVT are left
proc swappable_cells {} {
  set db [ord::get_db]
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $::session_corner] 0]
  set cells {}
  set previous_arrival ""
  # the path lists its pins from the endpoint back
  foreach pin [lreverse [[$path_end path] pins]] {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$previous_arrival ne "" && [$pin is_driver] && $iterm ne "NULL"} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
        lappend cells [list [$inst getName] $twin [expr {$arrival - $previous_arrival}]]
      }
    }
    set previous_arrival $arrival
  }
  return [lsort -real -decreasing -index 2 $cells]
}

# drivers of the nets whose pins are over their slew limit, with their SLVT
# twins, from the timer's own report
proc slow_slew_drivers {file} {
  set db [ord::get_db]
  tee -quiet -file $file {report_check_types -max_slew -violators}
  set report [open $file]
  set pins [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [read $report]]
  close $report
  set drivers {}
  foreach {line name} $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
        dict set drivers [$inst getName] $twin
      }
    }
  }
  return $drivers
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# earlier steps of this stage are read from the stage's own folder
set input [string map [list brora_dpd $design] [dict get $session input]]
if {[string match eco/* $input]} {
  read_db $out/[file tail $input].odb
} else {
  read_db $::env(BUILD_DIR)/$input.odb
}
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set block [ord::get_db_block]

# repair estimates the wires of the buffers it adds; the rest is extracted
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# the last setup misses are decided by the router's detours once every wire
# is laid again (r13: -4.5 ps on a path that repair had left 10 ps up). The
# worst path's slowest cell goes to SLVT, one at a time, which keeps every
# footprint and wire; the swapped cells' hold is checked at the fast corner
# in each mode after
if {$step eq "setup_vt"} {
  read_timing $out/reroute.spef
  set report [open $reports/setup_vt.txt w]
  puts $report [format "worst setup %.1f ps before" [worst_setup]]
  set swaps 0
  # a miss that the swaps leave stays for the sign-off to report
  while {[worst_setup] < $::env(ECO_VT_SETUP_MARGIN_PS)} {
    if {$swaps >= $::env(ECO_VT_MAX_SWAPS)} {
      utl::warn FLW 55 "worst setup [worst_setup] ps after $swaps swaps"
      break
    }
    set cell [lindex [swappable_cells] 0]
    if {$cell eq ""} {
      utl::warn FLW 56 "worst setup path at [worst_setup] ps has no cell left to swap"
      break
    }
    lassign $cell name twin delay
    set old_master [[[$block findInst $name] getMaster] getName]
    replace_cell $name $twin
    incr swaps
    puts $report [format "swap %s %s -> %s (%.1f ps), worst setup %.1f ps" $name $old_master $twin $delay [worst_setup]]
  }
  puts $report [format "%d cells swapped to SLVT, worst setup %.1f ps after" $swaps [worst_setup]]

  # slew: the drivers of nets over the limit on their routed wires, in
  # rounds until none is left or a round finds no driver to swap
  for {set round 1} {$round <= 3} {incr round} {
    set drivers [slow_slew_drivers $reports/slew_round_$round.txt]
    if {[dict size $drivers] == 0} break
    dict for {name twin} $drivers {
      set old_master [[[$block findInst $name] getMaster] getName]
      replace_cell $name $twin
      puts $report [format "swap %s %s -> %s (slew, round %d)" $name $old_master $twin $round]
    }
  }
  tee -quiet -file $reports/electrical_vt.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  close $report
  write_db $out/setup_vt.odb
  exit
}

if {[string match hold_vt_* $step]} {
  read_timing $out/reroute.spef
  set file [open $reports/setup_vt.txt]
  set names [regexp -all -inline -line {^swap (\S+) } [read $file]]
  close $file
  set report [open $reports/$step.txt w]
  set failed 0
  foreach {line name} $names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {![$pin is_driver]} continue
      set slack [get_property $pin slack_min]
      puts $report [format "%-60s hold %8.1f ps" [get_full_name $pin] $slack]
      if {$slack < 0} {
        incr failed
      }
    }
  }
  close $report
  if {$failed > 0} {
    utl::error FLW 57 "$failed swapped cells miss hold at the fast corner ($reports/$step.txt)"
  }
  exit
}

if {$step ni {route reroute}} {
  # the steps before the route read the detailed route's wires, those after
  # it the route's own; the wires of nets that a step changes are estimated
  if {[dict exists $session wires]} {
    read_timing $out/[file tail [dict get $session wires]].spef
  } else {
    read_timing $::env(BUILD_DIR)/droute/$design.spef
  }
  report_corner_slack $reports/slack_before_$step.txt
  if {$step eq "setup"} {
    hold_exempt_divided_clocks
  }

  # cells are added or resized in place, the fill gives way, and only new
  # and resized cells move in legalization
  remove_fillers
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$step eq "clock"} {
    buffer_slow_clock_pins $reports/clock_pins.txt
  } elseif {$step eq "setup"} {
    # the test ports' trees are constants in the functional constraints, and
    # repair leaves their slew alone until the case analysis is lifted (r23:
    # 0.62 ns on the test_mode net)
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
  } elseif {[dict exists $session wires]} {
    repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
  } else {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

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
  global_connect
  set summary [open $reports/$step.txt w]
  puts $summary "$changed cells new or changed by $step repair, [llength $touched] nets to route again"
  close $summary
  write_db $out/$step.odb
  exit
}

# routing of the changed nets, fill and the reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

if {$step eq "route"} {
  # every signal wire is taken up and the design is routed again on the
  # global route's guides: the hold repair changes about 4,000 cells across
  # the die, and routing in place stopped twice in run r10 on a pin without
  # an access point (DRT-1231) on a net that the repair did not touch
  set taken 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  utl::info FLW 47 "wires of $taken nets taken up"
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  set prefix ""
} else {
  # after the hold steps on the route's wires, only the nets that they
  # changed are without wires, and every other wire stays; a step that
  # changed nothing leaves nothing to route (r23: that route moved a hold
  # path into a register file's write enable by 25.5 ps, to -10.4 ps at
  # the fast corner, where the steps before it had left 15 ps)
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend open_nets [$net getName]
  }
  set summary [open $reports/reroute.txt w]
  puts $summary "[llength $open_nets] nets to route, every other wire kept"
  foreach name $open_nets {
    puts $summary "  $name"
  }
  close $summary
  utl::info FLW 58 "[llength $open_nets] nets to route, every other wire kept"
  if {[llength $open_nets] > 0} {
    detailed_route -output_drc $reports/reroute_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  }
  set prefix reroute_
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
write_db $out/$step.odb

# timing after the ECO, extracted once the database is written, because
# extraction drops the router's patches
extract_routed $out/$step.spef
read_timing $out/$step.spef
report_corner_slack $reports/${prefix}slack.txt
tee -quiet -file $reports/${prefix}paths.txt {report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $reports/${prefix}paths.txt {report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -quiet -file $reports/${prefix}electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
