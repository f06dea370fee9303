source flow/platform.tcl
source flow/checks.tcl
source flow/metal_eco_wires.tcl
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

read_db $::env(METAL_ECO_BASE_DB)
set block [ord::get_db_block]
set route $::env(METAL_ECO_ROUTE)
step_done read

# rounds: spares that carried violations in an earlier round are not used,
# and a round whose route leaves violations at used spares ends with exit
# code 3 for the next round, as long as rounds are left
set round [expr {[info exists ::env(METAL_ECO_ROUND)] ? $::env(METAL_ECO_ROUND) : 1}]
set rounds [expr {[info exists ::env(METAL_ECO_ROUNDS)] ? $::env(METAL_ECO_ROUNDS) : 1}]
set rounds_log [expr {[info exists ::env(METAL_ECO_ROUNDS_LOG)] ? $::env(METAL_ECO_ROUNDS_LOG) : "$reports/rounds.txt"}]
set unusable_list [expr {[info exists ::env(METAL_ECO_UNUSABLE)] ? $::env(METAL_ECO_UNUSABLE) : "$reports/unusable.txt"}]
set unusable [dict create]
if {[file exists $unusable_list]} {
  set file [open $unusable_list]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
      dict set unusable [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
}

# the base layout: every instance, and the wire of every signal net
proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  set size [$wire length]
  for {set index 0} {$index < $size} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

proc instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [instance_state $inst]
}
set base_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_wires [$net getName] [wire_data $net]
  }
}
step_done snapshot

# the plan: spare cells with their inputs, then the roots
set plan_cells {}
set plan_pins [dict create]
set plan_roots {}
set file [open $::env(METAL_ECO_PLAN)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  set words [split $line]
  switch [lindex $words 0] {
    cell {
      lappend plan_cells [lrange $words 1 2]
      dict set plan_pins [lindex $words 1] {}
    }
    pin {
      dict lappend plan_pins [lindex $words 1] [list [lindex $words 2] [lrange $words 3 end]]
    }
    drive - load {
      lappend plan_roots $words
    }
    default {
      utl::error FLW 71 "unknown plan line: $line"
    }
  }
}
close $file

# do-not-touch flags are lifted for the change and set again at the end
set changed_nets [dict create]
set locked_insts {}
set locked_nets {}
proc unlock {object} {
  global locked_insts locked_nets
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    if {[string match *dbInst* $object]} {
      lappend locked_insts [[$object getBlock] findInst [$object getName]]
    } else {
      lappend locked_nets [$object getName]
    }
  }
}

proc connect_pin {iterm net} {
  global changed_nets
  unlock [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    unlock $old
    dict set changed_nets [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    unlock $net
    dict set changed_nets [$net getName] 1
    $iterm connect $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the layout keeps bus brackets in names escaped
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 72 "instance $name is not in the layout"
  }
  return $inst
}

# unused spares by master, and the input tie nets of every cluster
set spares [dict create]
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_\d+_tie_low_input$} $name]} {
    lappend clusters [list [centre $inst] [[$inst findITerm [lindex $::env(TIE_LOW) 1]] getNet] \
      [[[$block findInst [string map {_low_ _high_} $name]] findITerm [lindex $::env(TIE_HIGH) 1]] getNet]]
  } elseif {[regexp {^spare_\d+_[a-z0-9]+_\d+$|^metal_revision_spare_\d+$} $name]} {
    if {[dict exists $unusable $name]} continue
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      dict lappend spares [[$inst getMaster] getName] $inst
    }
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# pin access of the unused spares, judged from the base layout's wires of
# other nets over their pins
set masters_needed [lsort -unique [lmap cell $plan_cells {lindex $cell 1}]]
set areas {}
dict for {master insts} $spares {
  if {$master ni $masters_needed && ![string match TIE* $master]} continue
  foreach inst $insts {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] [expr {[$box xMax] + 200}] [expr {[$box yMax] + 200}]]
  }
}
set access_tiles [index_access_shapes $block $areas]
set m2_tracks [[$block findTrackGrid [[$block getTech] findLayer M2]] getGridY]
set access_cache [dict create]
proc spare_covered_pins {inst} {
  global access_cache access_tiles m2_tracks
  set name [$inst getName]
  if {![dict exists $access_cache $name]} {
    set box [$inst getBBox]
    set tracks [lmap y $m2_tracks {expr {$y > [$box yMin] && $y < [$box yMax] ? $y : [continue]}}]
    dict set access_cache $name [covered_pins $inst $access_tiles $tracks]
  }
  return [dict get $access_cache $name]
}
step_done access

# the spare of the lowest cost: its distance to the wanted point, plus 50
# um for each pin whose access another net's wire covers. A held wire over
# an access point that the router takes leaves a short that its iterations
# do not clear, and a failed round costs a whole route; a spare up to 50 um
# farther costs only wire length and delay on its few nets. A covered spare
# is still taken where no other lies within 50 um more for each covered pin
set access_penalty [expr {50 * [$block getDbUnitsPerMicron]}]
set passed_over {}
proc nearest_spare {masters point} {
  global spares access_penalty passed_over
  set best {}
  set best_cost 0
  set candidates {}
  foreach master $masters {
    if {![dict exists $spares $master]} continue
    foreach inst [dict get $spares $master] {
      set covered [spare_covered_pins $inst]
      set near [distance [centre $inst] $point]
      set cost [expr {$near + $access_penalty * [llength $covered]}]
      lappend candidates [list $inst $near $covered]
      if {$best eq {} || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 73 "no unused spare of $masters left"
  }

  # nearer spares left for their covered pins
  set best_near [distance [centre $best] $point]
  foreach candidate $candidates {
    lassign $candidate inst near covered
    if {$near < $best_near} {
      lappend passed_over [list [$inst getName] [$best getName] $near $best_near $covered]
    }
  }
  dict set spares [[$best getMaster] getName] [lsearch -all -inline -not -exact [dict get $spares [[$best getMaster] getName]] $best]
  return $best
}

proc nearest_tie_net {point value} {
  global clusters
  set best {}
  foreach cluster $clusters {
    if {$best eq {} || [distance [lindex $cluster 0] $point] < [distance [lindex $best 0] $point]} {
      set best $cluster
    }
  }
  return [lindex $best [expr {$value ? 2 : 1}]]
}

# a reference of the plan: a layout net by its driver pin, a port, a
# mapped cell's output or a constant
set assigned [dict create]
proc ref_point {ref} {
  global assigned block
  switch [lindex $ref 0] {
    net {
      return [centre [find_inst [lindex $ref 1]]]
    }
    port {
      set bterm [port_bterm [lindex $ref 1] [lindex $ref 2]]
      set box [$bterm getBBox]
      return [list [$box xMin] [$box yMin]]
    }
    cell {
      return [centre [dict get $assigned [lindex $ref 1]]]
    }
  }
  return {}
}

proc port_bterm {name index} {
  global block
  foreach candidate [list "$name\[$index\]" $name] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  utl::error FLW 74 "port $name $index is not in the layout"
}

set new_nets 0
proc ref_net {ref point} {
  global assigned block new_nets
  switch [lindex $ref 0] {
    net {
      set net [[[find_inst [lindex $ref 1]] findITerm [lindex $ref 2]] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 75 "leaf [lindex $ref 1]/[lindex $ref 2] drives no net"
      }
      return $net
    }
    port {
      return [[port_bterm [lindex $ref 1] [lindex $ref 2]] getNet]
    }
    cell {
      set iterm [[dict get $assigned [lindex $ref 1]] findITerm [lindex $ref 2]]
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block metal_eco_net_$new_nets]
        incr new_nets
        connect_pin $iterm $net
      }
      return [$iterm getNet]
    }
    const {
      return [nearest_tie_net $point [lindex $ref 1]]
    }
  }
}

proc mean_point {points} {
  set points [lmap point $points {expr {$point eq {} ? [continue] : $point}}]
  if {[llength $points] == 0} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# where each mapped cell is wanted: beside its inputs and its roots
set root_points [dict create]
foreach root $plan_roots {
  set ref [lrange $root 3 end]
  if {[lindex $ref 0] eq "cell"} {
    dict lappend root_points [lindex $ref 1] [centre [find_inst [lindex $root 1]]]
  }
}

# mapped cells onto the nearest unused spare of their master
set used {}
foreach cell $plan_cells {
  lassign $cell id master
  set points [lmap pin [dict get $plan_pins $id] {ref_point [lindex $pin 1]}]
  if {[dict exists $root_points $id]} {
    lappend points {*}[dict get $root_points $id]
  }
  set point [mean_point $points]
  if {$point eq {}} {
    utl::error FLW 76 "mapped cell $id has no placed input or load"
  }
  set spare [nearest_spare [list $master] $point]
  dict set assigned $id $spare
  lappend used [list $id $master [$spare getName] {*}$point]
}
foreach cell $plan_cells {
  lassign $cell id master
  set spare [dict get $assigned $id]
  foreach pin [dict get $plan_pins $id] {
    lassign $pin pin_name ref
    connect_pin [$spare findITerm $pin_name] [ref_net $ref [centre $spare]]
  }
}

# the roots: a changed net takes its new driver, or a changed load moves
# to its new net; old drivers are checked for use afterwards
set candidates {}
foreach root $plan_roots {
  lassign $root mode inst_name pin_name
  set ref [lrange $root 3 end]
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  set point [centre [$iterm getInst]]
  if {$mode eq "drive"} {
    if {$net eq "NULL"} {
      utl::error FLW 77 "root driver $inst_name/$pin_name drives no net"
    }
    lappend candidates [$iterm getInst]
    connect_pin $iterm NULL
    set source NULL
    if {[lindex $ref 0] eq "cell"} {
      set source [[dict get $assigned [lindex $ref 1]] findITerm [lindex $ref 2]]
    }
    if {$source ne "NULL" && [$source getNet] eq "NULL"} {
      connect_pin $source $net
    } elseif {[lindex $ref 0] eq "const"} {
      # a tie of the wanted value: the metal revision's own spare tie
      # stands beside its bit, otherwise the nearest cluster's
      set pattern [expr {[lindex $ref 1] ? "TIEHI*" : "TIELO*"}]
      set masters [lmap master [dict keys $spares] {expr {[string match $pattern $master] ? $master : [continue]}}]
      set tie [nearest_spare $masters $point]
      lappend used [list tie [[$tie getMaster] getName] [$tie getName] {*}$point]
      connect_pin [lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] $net
    } else {
      # the net's loads move onto an existing net
      if {[llength [$net getBTerms]] > 0} {
        utl::error FLW 78 "root net [$net getName] reaches a port and cannot be merged"
      }
      set target [ref_net $ref $point]
      foreach load [$net getITerms] {
        connect_pin $load $target
      }
    }
  } else {
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getInst]
      }
    }
    connect_pin $iterm [ref_net $ref $point]
  }
}

# cells that the change leaves unused: output open, inputs on the nearest
# cluster's low tie, and their own drivers checked in turn
set freed {}
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[lsearch -exact $freed [$inst getName]] >= 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[string match spare_* [$inst getName]]} continue
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set in_use 1
      }
    }
  }
  if {$in_use} continue
  lappend freed [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      connect_pin $iterm NULL
    } elseif {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      connect_pin $iterm [nearest_tie_net [centre $inst] 0]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getInst]
      }
    }
  }
}

# nets left without any connection go
set removed_nets {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
    odb::dbNet_destroy $net
  }
}
foreach inst $locked_insts {
  $inst setDoNotTouch 1
}
foreach name $locked_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

set report [open $reports/changes.txt w]
set scale [expr {double([$block getDbUnitsPerMicron])}]
foreach entry $used {
  lassign $entry id master spare x y
  set inst [$block findInst $spare]
  puts $report [format "used %-4s %-24s %-28s near (%.3f, %.3f) at %.3f um" $id $master $spare \
    [expr {$x / $scale}] [expr {$y / $scale}] [expr {[distance [centre $inst] [list $x $y]] / $scale}]]
}
foreach entry $passed_over {
  lassign $entry spare chosen near chosen_near covered
  puts $report [format "passed over %s at %.3f um for %s at %.3f um: covered %s" $spare [expr {$near / $scale}] $chosen \
    [expr {$chosen_near / $scale}] [join [lmap pin $covered {format "%s by %s" [lindex $pin 0] [join [lindex $pin 1] ,]}] "; "]]
}
dict for {name reason} $unusable {
  puts $report "unusable $name: $reason"
}
foreach name $freed {
  puts $report "freed $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $report "net $name[expr {$name in $removed_nets ? " removed" : ""}]"
}
close $report
step_done connect

# the changed nets' wires are taken up and the nets are routed in a
# session of their own, on a DEF copy in which every other net is held as
# a special net; the new wires are then copied in. A detailed route here
# runs pin access and every iteration over the whole die and writes the
# nets of a nondefault rule back without the taper flag on their pin vias
set markers 0
set spliced 0
if {$route} {
  set route_dir $out/route
  file mkdir $route_dir
  set file [open $route_dir/nets.txt w]
  foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
  }
  close $file
  write_def $route_dir/connected.def
  step_done write_def

  set ::env(METAL_ECO_ROUTE_DIR) $route_dir
  set ::env(METAL_ECO_ROUTE_DEF) $route_dir/connected.def
  set ::env(METAL_ECO_ROUTE_NETS) $route_dir/nets.txt
  if {[catch {exec /usr/bin/time -f "%e s elapsed, %M kB peak" -o $route_dir/resources.txt \
      openroad -no_init -no_splash -threads $::env(ROUTE_THREADS) -exit -log $route_dir/route.log flow/metal_eco_route.tcl \
      >& $route_dir/route.out} message]} {
    utl::error FLW 81 "routing of the changed nets failed ($message), see $route_dir/route.log"
  }
  step_done route

  # the new wires, read back after the copy so that both compare line by line
  set file [open $route_dir/wires.txt]
  set routed [split [string trim [read $file]] \n]
  close $file
  set vias [dict create]
  foreach entry $routed {
    if {[lindex $entry 0] eq "via"} {
      dict set vias [lindex $entry 1] [lindex $entry 2]
    }
  }
  foreach entry $routed {
    lassign $entry kind name lines
    if {$kind ne "net"} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $changed_nets $name]} {
      utl::error FLW 82 "routed net $name is not a changed net of the layout"
    }
    set wire [wire_build $net $lines $vias]
    if {[wire_text $wire] ne $lines} {
      utl::error FLW 83 "the wire of $name differs from its routed copy"
    }
    incr spliced
  }
  set file [open $route_dir/reports/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  step_done splice
  tee -quiet -file $reports/antennas.txt {check_antennas -verbose}
}

# no instance added, removed, moved or resized, and no other net's wire lost
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend faults "added $name"
  } elseif {[dict get $base_cells $name] ne [instance_state $inst]} {
    lappend faults "changed $name: [dict get $base_cells $name] -> [instance_state $inst]"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  lappend faults "[dict size $base_cells] instances before, [llength [$block getInsts]] after"
}
set rerouted {}
set lost {}
dict for {name data} $base_wires {
  set net [$block findNet $name]
  if {[dict exists $changed_nets $name]} continue
  if {$net eq "NULL"} {
    lappend faults "net $name removed"
  } elseif {$route && $data ne {} && [$net getWire] eq "NULL"} {
    lappend lost $name
  } elseif {$route && $data ne [wire_data $net]} {
    lappend rerouted $name
  }
}

# a changed net of two pins or more is routed only if its wire touches
# every pin
set unrouted {}
set open_pins {}
if {$route} {
  foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pins [unreached_pins $net]
    if {[llength $pins] > 0} {
      lappend unrouted $name
      lappend open_pins {*}[lmap pin $pins {list $name $pin}]
    }
  }
}
set summary [open $reports/summary.txt w]
puts $summary "mapped cells placed on spares: [llength $used]"
puts $summary "cells left unused and tied: [llength $freed]"
puts $summary "nets changed: [dict size $changed_nets] ([llength $removed_nets] removed, $new_nets new)"
puts $summary "changed nets routed: $spliced"
puts $summary "other nets with new wires: [llength $rerouted] [lrange $rerouted 0 49]"
puts $summary "other nets that lost their wires: [llength $lost] [lrange $lost 0 49]"
puts $summary "changed nets left unrouted: [llength $unrouted] [lrange $unrouted 0 49]"
foreach entry $open_pins {
  puts $summary "  pin not reached: [lindex $entry 1] of [lindex $entry 0]"
}
puts $summary "detailed route violations: $markers"
puts $summary "instance faults: [llength $faults]"
close $summary
set file [open $out/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] \n]
close $file
if {[llength $faults] > 0} {
  utl::error FLW 79 "the change is not metal-only:\n[join [lrange $faults 0 19] \n]"
}

# violations or open pins: the used spares that carry them are rejected
# for the next round, if one is left
if {$markers > 0 || [llength $unrouted] > 0} {
  set used_names [lmap entry $used {lindex $entry 2}]
  set rejected [marker_spares $route_dir/reports/drc.rpt [lmap name $used_names {$block findInst $name}]]
  foreach entry $open_pins {
    set inst_name [file dirname [lindex $entry 1]]
    if {$inst_name in $used_names} {
      dict lappend rejected $inst_name "pin [lindex $entry 1] not reached"
    }
  }
  set log [open $rounds_log a]
  puts $log "round $round: $markers violations, [llength $unrouted] changed nets unrouted, spares used: [join $used_names {, }]"
  dict for {name reasons} $rejected {
    puts $log "round $round: rejected $name: [join $reasons {; }]"
  }
  if {$round < $rounds && [dict size $rejected] > 0} {
    set file [open $unusable_list a]
    dict for {name reasons} $rejected {
      puts $file [list $name "round $round: [join $reasons {; }]"]
    }
    close $file
    puts $log "round $round: mapping and route again"
    close $log
    exit 3
  }
  close $log
}
if {[llength $lost] > 0 || [llength $unrouted] > 0} {
  utl::error FLW 80 "[llength $lost] other nets lost their wires, [llength $unrouted] changed nets are unrouted"
}
if {$markers > 0} {
  utl::error FLW 84 "the route of the changed nets leaves $markers violations in round $round of $rounds, see $route_dir/reports/drc.rpt"
}
set log [open $rounds_log a]
puts $log "round $round: clean, spares used: [join [lmap entry $used {lindex $entry 2}] {, }]"
close $log
step_done check

write_db $out/$design.odb
step_done write
close $steps
