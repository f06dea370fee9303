read_db $::env(CHECK_SPARES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "fault: $text"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# spares by master; a spare whose inputs left its cluster's ties is in use
set kinds [dict create]
foreach {master count} $::env(SPARE_CELLS) {
  dict set kinds $master {}
}
set root_pin $::env(SPARE_CLOCK_PIN)
set root_net [[[$block findInst [file dirname $root_pin]] findITerm [file tail $root_pin]] getNet]
set spare_area 0.0
set spares 0
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+)_} $name -> cluster]} continue
  set master [[$inst getMaster] getName]
  incr spares
  set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  # flops are marked once the clock tree reaches them
  set clock_iterm [$inst findITerm CLK]
  set on_root [expr {$clock_iterm ne "NULL" && [$clock_iterm getNet] eq $root_net}]
  if {![$inst isDoNotTouch] && !$on_root} {
    fault "$name is not marked do-not-touch"
  }
  if {[string match *_SL $master]} {
    fault "$name is an SLVT cell ($master)"
  }
  if {[string match *_input $name]} continue
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} continue
      if {$net eq "NULL"} {
        fault "$name/[[$iterm getMTerm] getName] is not tied"
      } elseif {![string match ${cluster}_tie_* [$net getName]]} {
        set in_use 1
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set in_use 1
        }
      }
    }
  }
  if {$in_use} {
    incr used
    continue
  }
  if {![dict exists $kinds $master]} {
    fault "$name is a $master, which is no spare kind"
    continue
  }
  dict lappend kinds $master [centre $inst]
}

# every register within reach of an unused spare of each kind
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set registers {}
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master_name [$master getName]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $master_name] && ![string match spare_* [$inst getName]]} {
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {![$master isSequential] || [string match ICG* $master_name] || [string match spare_* [$inst getName]]} continue
  lappend registers [list [$inst getName] {*}[centre $inst]]
}
if {[llength $registers] == 0} {
  fault "no registers found"
}
dict for {master places} $kinds {
  if {[llength $places] == 0} {
    fault "no unused spare $master"
    continue
  }
  set worst 0
  set worst_name ""
  set out 0
  foreach register $registers {
    lassign $register name x y
    set nearest -1
    foreach place $places {
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
    if {$nearest > $reach} {
      incr out
    }
  }
  puts [format "%-26s %4d unused, farthest register %6.2f um (%s)" $master [llength $places] [expr {double($worst) / $dbu}] $worst_name]
  if {$out > 0} {
    fault [format "%d registers lie farther than %s um from a spare %s, farthest %.2f um (%s)" $out $::env(SPARE_REACH) $master [expr {double($worst) / $dbu}] $worst_name]
  }
}

# share of the standard-cell area, spares included
set share [expr {100.0 * $spare_area / ($design_area + $spare_area)}]
puts [format "spare cells %d (%d in use), %.1f um2, %.2f%% of %.1f um2 of standard cells" $spares $used $spare_area $share [expr {$design_area + $spare_area}]]
lassign $::env(SPARE_SHARE_PCT) share_low share_high
if {$share < $share_low || $share > $share_high} {
  fault [format "spare share %.2f%% outside %s%% to %s%%" $share $share_low $share_high]
}

# each metal revision bit's tie has one of the other value beside it;
# global placement has not placed those yet
if {!$::env(CHECK_SPARES_METAL_TIES)} {
  set metal_ties {}
} else {
  set metal_ties [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match $::env(METAL_TIE_PATTERN) [$inst getName]] && [string match TIE* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]] {$block findInst $name}]
  if {[llength $metal_ties] != $::env(METAL_TIE_BITS)} {
    fault "expected $::env(METAL_TIE_BITS) metal revision ties, found [llength $metal_ties]"
  }
}
set partner_reach [expr {round($::env(METAL_TIE_REACH) * $dbu)}]
set bit 0
foreach tie $metal_ties {
  set partner [$block findInst metal_revision_spare_$bit]
  if {$partner eq "NULL"} {
    fault "metal_revision_spare_$bit is missing"
    incr bit
    continue
  }
  set tie_master [[$tie getMaster] getName]
  set partner_master [[$partner getMaster] getName]
  if {[string range $tie_master 0 4] eq [string range $partner_master 0 4]} {
    fault "[$tie getName] and metal_revision_spare_$bit are both $tie_master"
  }
  # after a metal change the bit may come from either tie: the one that
  # drives a net with loads gives the bit, the other must lie within reach
  # of that net
  set drivers {}
  foreach cell [list $tie $partner] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend drivers [list $cell $net]
      }
    }
  }
  if {[llength $drivers] != 1} {
    fault "metal revision bit $bit: [llength $drivers] of [$tie getName] and metal_revision_spare_$bit drive a net with loads"
    incr bit
    continue
  }
  lassign [lindex $drivers 0] driver bit_net
  set other [expr {$driver eq $tie ? $partner : $tie}]
  set driver_master [[$driver getMaster] getName]
  set other_master [[$other getMaster] getName]
  lassign [centre $other] partner_x partner_y
  set distance -1
  foreach iterm [$bit_net getITerms] {
    lassign [centre [$iterm getInst]] pin_x pin_y
    set pin_distance [expr {abs($pin_x - $partner_x) + abs($pin_y - $partner_y)}]
    if {$distance < 0 || $pin_distance < $distance} {
      set distance $pin_distance
    }
  }
  puts [format "metal revision bit %d: net %s from %s (%s), %s (%s) %.2f um from it" $bit [$bit_net getName] [$driver getName] $driver_master \
    [$other getName] $other_master [expr {double($distance) / $dbu}]]
  if {$distance > $partner_reach} {
    fault [format "%s lies %.2f um from net %s" [$other getName] [expr {double($distance) / $dbu}] [$bit_net getName]]
  }
  if {![$tie isDoNotTouch] || ![$partner isDoNotTouch]} {
    fault "metal revision bit $bit: a tie is not marked do-not-touch"
  }
  incr bit
}

if {[llength $faults] > 0} {
  puts "spare check: [llength $faults] faults"
  exit 1
}
puts "spare check: pass"
