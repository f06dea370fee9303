source flow/platform.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)
set design $::env(DESIGN)
set reports $out/reports

read_db $::env(BUILD_DIR)/place/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a flop's clock root is the clock gate, mux or port that drives its clock
# net in test mode, found back through buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 40 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_at_centroid {inst members} {
  set x 0
  set y 0
  foreach member $members {
    set box [$member getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  place_at $inst [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

proc excluded_end {inst} {
  foreach pattern $::env(SCAN_END_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# scan flops by clock root
set root_flops [dict create]
set root_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  # spare flops stay off the chains
  if {[string match spare_* [$inst getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set key ""
  foreach pattern $::env(SCAN_ROOT_ORDER) {
    if {[string match $pattern $root]} {
      set key $pattern
      break
    }
  }
  if {$key eq ""} {
    utl::error FLW 41 "clock root $root of [$inst getName] is not in SCAN_ROOT_ORDER"
  }
  dict lappend root_flops $key $inst
  dict set root_of $inst $root
}

# each root's flops in a serpentine over horizontal bands, roots in the
# order of SCAN_ROOT_ORDER
set band [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set order {}
foreach pattern $::env(SCAN_ROOT_ORDER) {
  if {![dict exists $root_flops $pattern]} {
    utl::error FLW 42 "SCAN_ROOT_ORDER entry $pattern clocks no scan flop"
  }
  set keyed {}
  foreach inst [dict get $root_flops $pattern] {
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  set group {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend group [lindex $item 3]
  }
  # the group's last flop launches into the lockup latch ahead of the next
  # root, so it must not be a synchronizer stage: a first stage would then
  # feed the latch as well as its second stage (run r15's crossings check
  # failed on two). Its trailing synchronizer stages change places with the
  # last other flop, which stood next to them in the serpentine.
  set last [expr {[llength $group] - 1}]
  while {$last >= 0 && [excluded_end [lindex $group $last]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 58 "every scan flop on root $pattern is a synchronizer stage"
  }
  if {$last < [llength $group] - 1} {
    set group [concat [lrange $group 0 [expr {$last - 1}]] [lrange $group [expr {$last + 1}] end] [list [lindex $group $last]]]
  }
  lappend order {*}$group
}

# balanced chains; a chain that would end on a synchronizer stage hands
# that flop to the next chain
set chain_count $::env(SCAN_CHAINS)
set total [llength $order]
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {$chain * $total / $chain_count}]
  while {[excluded_end [lindex $order [expr {$cut - 1}]]]} {
    incr cut -1
  }
  lappend cuts $cut
}
lappend cuts $total
if {[excluded_end [lindex $order end]]} {
  utl::error FLW 43 "the last chain ends on [[lindex $order end] getName]"
}

# the buffered scan enable
set enable_source [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_source getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set enable_source [[$inst findITerm Y] getNet]
  }
}

# stitching: each flop shifts from the QN of the one before, so a chain of
# an odd number of flops inverts. Where a chain changes clock root, a lockup
# latch on the launching clock, open while that clock is low, holds the bit
# for half a cycle across the skew between the roots.
set latch_master [$db findMaster $::env(SCAN_LOCKUP_LATCH)]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
set released {}
set latch_count 0
set chain_lines {}
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]

  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$port_in getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $net
  set pin_box [$port_in getBBox]
  place_at $buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set lines {}
  set previous NULL
  set chain_latches 0
  set roots {}
  foreach inst $members {
    set root [dict get $root_of $inst]
    if {$previous ne "NULL" && $root ne [dict get $root_of $previous]} {
      set name scan_lockup_$latch_count
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${name}_out]
      [$latch findITerm Q] connect $net
      # beside the launching flop, so that the clock tree reaches it from
      # that flop's leaf (midway between the two flops, run r11 buffered one
      # latch's clock 95 um from every aclk leaf, 452 ps of insertion); the
      # long scan wire is then on the latch's output, which repair buffers
      place_at_centroid $latch [list $previous]
      lappend lines "latch $name [dict get $root_of $previous]"
      incr latch_count
      incr chain_latches
    }
    if {$root ni $roots} {
      lappend roots $root
    }
    set scan_input [$inst findITerm SI]
    lappend released [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$inst getName]]
      [$inst findITerm QN] connect $net
    }
    lappend lines "flop [$inst getName] $root"
    set previous $inst
  }

  # the port's output buffer takes the last flop in place of the tie cell,
  # through a gate that holds scan_out low in operation
  set out_buffer [driver_inst [$port_out getNet]]
  if {$out_buffer eq "NULL" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    utl::error FLW 44 "scan_out\[$chain\] has no output buffer"
  }
  set out_gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$out_gate findITerm $::env(SCAN_OUT_GATE_DATA)] connect $net
  [$out_gate findITerm $::env(SCAN_OUT_GATE_ENABLE)] connect $enable_source
  set net [odb::dbNet_create $block scan_out_gated_$chain]
  [$out_gate findITerm Y] connect $net
  place_at_centroid $out_gate [list $out_buffer]
  set buffer_input [$out_buffer findITerm A]
  lappend released [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net

  set length [llength $members]
  lappend chain_lines "chain $chain flops $length lockup_latches $chain_latches inverted [expr {$length % 2}]" {*}$lines
  lappend summary [format "%-6d %6d %8d  %-40s %s" $chain $length $chain_latches [$previous getName] [join $roots " "]]
}

# scan enable from the scan_en port buffer through a tree of buffers, each
# driving SCAN_ENABLE_FANOUT loads that lie together in chain order
set loads {}
foreach inst $order {
  set enable [$inst findITerm SE]
  lappend released [$enable getNet]
  $enable disconnect
  lappend loads $enable
}
set fanout $::env(SCAN_ENABLE_FANOUT)
set enable_buffers 0
set level 0
while {[llength $loads] > $fanout} {
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name scan_enable_${level}_[llength $next]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    place_at_centroid $buffer [lmap iterm $group {$iterm getInst}]
    lappend next [$buffer findITerm A]
    incr enable_buffers
  }
  set loads $next
  incr level
}
foreach iterm $loads {
  $iterm connect $enable_source
}

# tie cells left without loads, by net name: an order of object handles
# follows memory addresses and made the database differ from run to run
set removed_ties 0
foreach name [lsort -unique [lmap net $released {$net getName}]] {
  set net [$block findNet $name]
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded || [llength [$net getBTerms]] > 0} continue
  set tie [driver_inst $net]
  if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]]} {
    utl::error FLW 45 "scan net [$net getName] was not driven by a tie cell"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr removed_ties
}

# every chain traced back from its port, and every scan flop on one
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[driver_inst [[$block findBTerm "scan_out\[$chain\]"] getNet]] findITerm A] getNet]
  set flops 0
  while {1} {
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
      utl::error FLW 46 "chain $chain: net [$net getName] has no driver"
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {$master eq $::env(SCAN_LOCKUP_LATCH)} {
      set net [[$inst findITerm D] getNet]
    } elseif {[$inst getName] eq "scan_out_gate_$chain"} {
      set net [[$inst findITerm $::env(SCAN_OUT_GATE_DATA)] getNet]
    } elseif {[$inst getName] eq "scan_in_buffer_$chain"} {
      break
    } else {
      utl::error FLW 47 "chain $chain passes [$inst getName] ($master)"
    }
  }
  set planned [expr {[lindex $cuts [expr {$chain + 1}]] - [lindex $cuts $chain]}]
  if {$flops != $planned} {
    utl::error FLW 48 "chain $chain traces $flops flops, $planned planned"
  }
  incr traced $flops
}
if {$traced != $total} {
  utl::error FLW 49 "chains hold $traced of $total scan flops"
}

# a lockup latch drives the scan input of one flop and nothing else, which
# the functional constraints' bound through the latches rests on
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_LOCKUP_LATCH)} continue
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  if {[llength $loads] != 1 || ![string match */SI [lindex $loads 0]]} {
    utl::error FLW 51 "lockup latch [$inst getName] drives $loads"
  }
}
utl::info FLW 50 "$total scan flops in $chain_count chains, $latch_count lockup latches, $enable_buffers enable buffers, $removed_ties tie cells removed"

# the enable tree is a constant in the functional constraints, and repair
# sees its slew only with the case analysis lifted
read_flow_sdc
set_flow_parasitics
set_flow_dont_use
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
utl::info FLW 52 "[expr {[llength [$block getInsts]] - $before}] cells added by repair after stitching"

# legal placement of the new cells
global_connect
detailed_placement
check_placement -verbose
check_supplies 0

set chain_file [open $reports/chains.txt w]
puts $chain_file [join $chain_lines \n]
close $chain_file
set report [open $reports/scan.txt w]
puts $report [format "%-6s %6s %8s  %-40s %s" chain flops latches "last flop" "clock roots"]
puts $report [join $summary \n]
puts $report "\nscan flops $total, lockup latches $latch_count, enable buffers $enable_buffers, tie cells removed $removed_ties"
close $report

write_db $out/$design.odb
