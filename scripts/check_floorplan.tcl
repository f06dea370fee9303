set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

# settings of the flow and the routing limit of the specification
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config
set limits [open signoff/brora_dpd.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits

proc layer_number {name} {
  return [string range $name 1 end]
}
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {$max_layer ne "M7" || $top_layer ne "M7"} {
  fault "signal routing ends at $max_layer in the flow and $top_layer in the limits, not M7"
}
if {[layer_number $min_layer] < 1 || [layer_number $min_layer] > [layer_number $max_layer]} {
  fault "signal routing starts at $min_layer"
}

# utilization at the floorplan, cells and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization at the floorplan %.2f%%" $utilization]
if {abs($utilization - [dict get $settings CORE_UTILIZATION]) > 0.5} {
  fault [format "utilization %.2f%% at the floorplan, not %s%%" $utilization [dict get $settings CORE_UTILIZATION]]
}

# the placed database
read_db $::env(CHECK_PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, aspect %.4f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]
if {abs($aspect - 2.0) > 0.001} {
  fault [format "die aspect %.4f, not 2 with the long side south" $aspect]
}

# macros: banks against the north edge in facing pairs, register files
# upright in the south-west corner with their pins facing east
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set row_dbu [[lindex [$block getRows] 0] getSite]
set row_dbu [$row_dbu getHeight]
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 8} {
  fault "[llength $banks] banks, not 8"
}
set index 0
foreach bank $banks {
  set box [$bank getBBox]
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$bank getOrient] ne $expected} {
    fault "bank [$bank getName] is [$bank getOrient], not $expected"
  }
  # the banks stand against the north edge, moved down by whole rows (at
  # most one M4 track period of eight rows) so that their M4 pins lie on
  # the routing tracks
  set gap [expr {[$core yMax] - [$box yMax]}]
  if {$gap < 0 || $gap >= 8 * $row_dbu} {
    fault [format "bank %s is %.3f um below the north edge, not within eight rows" [$bank getName] [expr {double($gap) / $dbu}]]
  }
  if {[$box yMax] != [[[lindex $banks 0] getBBox] yMax]} {
    fault "bank [$bank getName] is not level with the other banks"
  }
  if {$index % 2 == 1} {
    set west [[lindex $banks [expr {$index - 1}]] getBBox]
    set channel [expr {double([$box xMin] - [$west xMax]) / $dbu}]
    if {abs($channel - 16.0) > 0.5} {
      fault [format "pair channel %.3f um beside %s" $channel [$bank getName]]
    }
  }
  incr index
}
if {[llength $banks] == 8} {
  if {[[[lindex $banks 0] getBBox] xMin] != [$core xMin] || [[[lindex $banks end] getBBox] xMax] != [$core xMax]} {
    fault "bank groups are not flush with the west and east edges"
  }
}

set regfiles [macros_of fakeregfile_128x64]
if {[llength $regfiles] != 3} {
  fault "[llength $regfiles] register files, not 3"
}
set previous ""
foreach regfile $regfiles {
  set box [$regfile getBBox]
  if {[$regfile getOrient] ne "MY"} {
    fault "register file [$regfile getName] is [$regfile getOrient], not upright facing east"
  }
  if {[$box yMin] != [[[lindex $regfiles 0] getBBox] yMin]} {
    fault "register file [$regfile getName] is not beside the others"
  }
  if {$previous ne "" && [$box xMin] - [[$previous getBBox] xMax] < 4 * $dbu} {
    fault "register file [$previous getName] has no pin channel"
  }
  if {[$box yMax] > [$core yMin] + ([$core dy] / 2) || [$box xMin] > [$core xMin] + 50 * $dbu} {
    fault "register file [$regfile getName] is outside the south-west corner"
  }
  set previous $regfile
}
if {[llength $regfiles] > 0 && [[[lindex $regfiles 0] getBBox] xMin] != [$core xMin]} {
  fault "register files are not flush with the west edge"
}

# keep-outs: a halo on every macro, free of cells and rows
set halo_x [expr {round([dict get $settings MACRO_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_HALO_Y] * $dbu)}]
set keepouts {}
foreach inst [concat $banks $regfiles] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_x || [$halo yMin] < $halo_y || [$halo xMax] < $halo_x || [$halo yMax] < $halo_y} {
    fault "macro [$inst getName] has no halo of the settings' size"
  }
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}
proc inside_keepout {box} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return $name
    }
  }
  return ""
}

# cells of a global placement may still overlap a macro or its halo, which
# legalization clears because neither has rows: only a legal placement's
# cells are judged here, the rows always
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set legal 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {([lindex [$inst getLocation] 0] - [$core xMin]) % $site_width != 0} {
    set legal 0
    break
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [inside_keepout [$inst getBBox]]
  if {$name ne ""} {
    if {$legal && [incr intruders] <= 5} {
      fault "cell [$inst getName] in the keep-out of $name"
    } elseif {!$legal} {
      incr intruders
    }
  }
}
if {$legal} {
  puts "legal placement: $intruders cells in keep-outs"
} else {
  puts "global placement: $intruders cells overlap a macro or its halo, left to legalization"
}

foreach row [$block getRows] {
  set name [inside_keepout [$row getBBox]]
  if {$name ne ""} {
    fault "row [$row getName] in the keep-out of $name"
  }
}

# pins: side, layer, order and uniform pitch
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  return [lindex $boxes 0]
}

proc check_side {side layer pins} {
  global die
  set positions {}
  foreach pin $pins {
    set box [pin_box $pin]
    if {$box eq ""} {
      fault "pin $pin is missing"
      continue
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      fault "pin $pin is on [[$box getTechLayer] getName], not $layer"
    }
    set on_side [switch $side {
      south { expr {[$box yMin] == [$die yMin]} }
      north { expr {[$box yMax] == [$die yMax]} }
      west { expr {[$box xMin] == [$die xMin]} }
      east { expr {[$box xMax] == [$die xMax]} }
    }]
    if {!$on_side} {
      fault "pin $pin is not on the $side edge"
    }
    lappend positions [expr {$side in {south north} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
  }
  set steps {}
  for {set i 1} {$i < [llength $positions]} {incr i} {
    lappend steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
  }
  if {[llength $steps] > 0} {
    if {[tcl::mathfunc::min {*}$steps] <= 0} {
      fault "pins on the $side edge are out of order"
    } elseif {[tcl::mathfunc::max {*}$steps] != [tcl::mathfunc::min {*}$steps]} {
      fault "pins on the $side edge have no uniform pitch"
    }
  }
}

set south [list obs_valid]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend south "obs_data\[$bit\]"
}
lappend south orx_clk
foreach group {0 1 centre 2 3} {
  if {$group eq "centre"} {
    lappend south in_valid clk_f1 clk_f2 out_valid
    continue
  }
  foreach lane [list $group [expr {$group + 4}]] {
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend south "in_data\[[expr {16 * $lane + $bit}]\]" "out_data\[[expr {16 * $lane + $bit}]\]"
    }
  }
}
if {[llength $south] != 310} {
  fault "[llength $south] south pins listed, not 310"
}
check_side south M5 $south

set north {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    lappend north [$bterm getName]
  }
}
lappend north irq axi_aclk rst_core_n rst_axi_n
foreach pin $north {
  set box [pin_box $pin]
  if {$box eq "" || [$box yMax] != [$die yMax]} {
    fault "pin $pin is not on the north edge"
  }
}
foreach pin {rst_orx_n} {
  set box [pin_box $pin]
  if {$box eq "" || [$box xMin] != [$die xMin]} {
    fault "pin $pin is not on the west edge"
  }
}
foreach pattern {test_mode scan_en scan_in* scan_out*} {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [pin_box [$bterm getName]]
      if {[$box xMax] != [$die xMax]} {
        fault "pin [$bterm getName] is not on the east edge"
      }
    }
  }
}

# scan: every flop is a scan flop, except the asynchronous stages of the reset synchronizers
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDF* [$master getName]]} {
    incr scan
  } elseif {[string match DFFASRHQN* [$master getName]] && [string match *u_rst_*/* [$inst getName]]} {
    continue
  } else {
    if {[incr plain] <= 5} {
      fault "flop [$inst getName] ([$master getName]) has no scan"
    }
  }
}
puts "$scan scan flops, $plain others"
if {$scan == 0} {
  fault "no scan flops"
}

if {[llength $faults] > 0} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: pass"
