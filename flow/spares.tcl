# spare cell clusters over the standard-cell rows, for metal-only changes.
# Each cluster holds every spare kind in two stacked rows: the logic cells
# and ties in one, the flops in the other. A lattice of clusters covers the
# rows, and clusters are added where a row point is still out of reach,
# beside the macros and in the bank channels. Every spare input is tied in
# its own cluster and outputs stay open, but the flops' clock pins join the
# core clock's root: a flop with a tied clock is an unclocked register to
# the timer, and the tree then balances them with the other sinks. Cells
# and tie nets are marked do-not-touch, the flops once the tree is built.

set spare_kinds {}
foreach {master count} $::env(SPARE_CELLS) {
  lappend spare_kinds [[ord::get_db] findMaster $master] $count
}
set spare_reach $::env(SPARE_REACH)
set spare_cover [expr {$spare_reach - $::env(SPARE_MARGIN)}]
set spare_low_master [[ord::get_db] findMaster [lindex $::env(TIE_LOW) 0]]
set spare_high_master [[ord::get_db] findMaster [lindex $::env(TIE_HIGH) 0]]

# free spans of every row, in sites; taps and end caps are taken out
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $row_spans]]

proc span_free {y x_low x_high} {
  global row_spans row_taken
  if {![dict exists $row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $y] {
    lassign $span low high
    if {$x_low >= $low && $x_high <= $high} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $row_taken $y]} {
    foreach span [dict get $row_taken $y] {
      lassign $span low high
      if {$x_low < $high && $low < $x_high} {
        return 0
      }
    }
  }
  return 1
}

# cluster rows: logic cells and ties below, flops above
set logic_row {}
set flop_row {}
foreach {master count} $spare_kinds {
  for {set copy 0} {$copy < $count} {incr copy} {
    if {[$master isSequential]} {
      lappend flop_row $master
    } else {
      lappend logic_row $master
    }
  }
}
set input_ties [list $spare_low_master $spare_high_master]
proc row_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}
set cluster_width [expr {max([row_width [concat $logic_row $input_ties]], [row_width $flop_row])}]

# the nearest place for a cluster of two free rows, searched outward
# from the given centre by rows and sites
proc cluster_fit {x y} {
  global row_ys row_dbu site_dbu cluster_width core
  set target_row [expr {int(round(double($y - [$core yMin]) / $row_dbu - 1))}]
  set target_site [expr {int(round(double($x - $cluster_width / 2 - [$core xMin]) / $site_dbu))}]
  set best {}
  set best_cost 0
  for {set row_step -100} {$row_step <= 100} {incr row_step} {
    set row_y [expr {[$core yMin] + ($target_row + $row_step) * $row_dbu}]
    set cost_y [expr {abs($row_step) * $row_dbu}]
    if {$best ne {} && $cost_y >= $best_cost} continue
    for {set site_step 0} {$site_step <= 500} {incr site_step} {
      set cost [expr {$cost_y + $site_step * $site_dbu}]
      if {$best ne {} && $cost >= $best_cost} break
      foreach sign {1 -1} {
        set x_low [expr {[$core xMin] + ($target_site + $sign * $site_step) * $site_dbu}]
        set x_high [expr {$x_low + $cluster_width}]
        if {[span_free $row_y $x_low $x_high] && [span_free [expr {$row_y + $row_dbu}] $x_low $x_high]} {
          set best [list $x_low $row_y]
          set best_cost $cost
          break
        }
      }
    }
  }
  return $best
}

# row points to cover: every fourth row, every micron
set points {}
set point_step [expr {round(1.0 * $dbu)}]
foreach y [lmap y $row_ys {expr {(($y - [$core yMin]) / $row_dbu) % 4 == 0 ? $y : [continue]}}] {
  foreach span [dict get $row_spans $y] {
    lassign $span low high
    for {set x [expr {$low + $point_step / 2}]} {$x < $high} {incr x $point_step} {
      lappend points [list $x [expr {$y + $row_dbu / 2}]]
    }
  }
}

set cluster_centres {}
proc add_cluster {fit} {
  global cluster_centres cluster_width row_dbu row_taken
  lassign $fit x_low row_y
  foreach taken_y [list $row_y [expr {$row_y + $row_dbu}]] {
    dict lappend row_taken $taken_y [list $x_low [expr {$x_low + $cluster_width}]]
  }
  lappend cluster_centres [list [expr {$x_low + $cluster_width / 2}] [expr {$row_y + $row_dbu}] $x_low $row_y]
}

proc uncovered {points} {
  global cluster_centres spare_cover dbu
  set reach [expr {round($spare_cover * $dbu)}]
  set left {}
  foreach point $points {
    lassign $point x y
    set near 0
    foreach centre $cluster_centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $point
    }
  }
  return $left
}

# lattice of diamonds of the cover radius over the core; points in a macro
# or its keep-out drop out
set pitch [expr {round($spare_cover * $dbu)}]
set lattice_row 0
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $pitch} {
  set offset [expr {($lattice_row % 2) * $pitch}]
  for {set x [expr {[$core xMin] + $offset}]} {$x <= [$core xMax]} {incr x [expr {2 * $pitch}]} {
    set near_row 0
    foreach row_y $row_ys {
      if {abs($row_y - $y) <= 2 * $row_dbu} {
        foreach span [dict get $row_spans $row_y] {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            set near_row 1
          }
        }
      }
    }
    if {$near_row} {
      set fit [cluster_fit $x $y]
      if {$fit ne {}} {
        add_cluster $fit
      }
    }
  }
  incr lattice_row
}
set lattice_clusters [llength $cluster_centres]

# clusters where a row point is still out of reach, first uncovered point first
set left [uncovered $points]
while {[llength $left] > 0} {
  lassign [lindex $left 0] x y
  set where [format "(%.3f, %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # of the clusters that fit within reach of the point, the one that
  # reaches most uncovered points
  set reach [expr {round($spare_cover * $dbu)}]
  set best {}
  set best_count 0
  foreach step_x {-0.5 -0.25 0 0.25 0.5} {
    foreach step_y {0 0.25 0.5 0.75} {
      if {abs($step_x) + $step_y > 0.8} continue
      set fit [cluster_fit [expr {$x + round($step_x * $reach)}] [expr {$y + round($step_y * $reach)}]]
      if {$fit eq {}} continue
      set centre_x [expr {[lindex $fit 0] + $cluster_width / 2}]
      set centre_y [expr {[lindex $fit 1] + $row_dbu}]
      if {abs($x - $centre_x) + abs($y - $centre_y) > $reach} continue
      set count 0
      foreach point $left {
        if {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) <= $reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $fit
        set best_count $count
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 30 "no spare cluster fits within reach of $where"
  }
  add_cluster $best
  set left [uncovered $left]
}
utl::info FLW 31 "[llength $cluster_centres] spare clusters, $lattice_clusters on the lattice"

# cells, ties and tie nets of each cluster
set spare_clock_pin $::env(SPARE_CLOCK_PIN)
set spare_clock_net [[[$block findInst [file dirname $spare_clock_pin]] findITerm [file tail $spare_clock_pin]] getNet]
set spare_area 0
set index 0
foreach centre [lsort -index 1 -integer [lsort -index 0 -integer $cluster_centres]] {
  lassign $centre centre_x centre_y x_low row_y
  set prefix spare_$index
  set low_net [odb::dbNet_create $block ${prefix}_tie_low]
  set high_net [odb::dbNet_create $block ${prefix}_tie_high]
  set count [dict create]
  set cells [list]
  foreach master $logic_row {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    dict incr count $kind
    lappend cells $master ${prefix}_${kind}_[expr {[dict get $count $kind] - 1}] $row_y
  }
  lappend cells $spare_low_master ${prefix}_tie_low_input $row_y
  lappend cells $spare_high_master ${prefix}_tie_high_input $row_y
  foreach master $flop_row {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    dict incr count $kind
    lappend cells $master ${prefix}_${kind}_[expr {[dict get $count $kind] - 1}] [expr {$row_y + $row_dbu}]
  }
  set x_next [dict create $row_y $x_low [expr {$row_y + $row_dbu}] $x_low]
  foreach {master name y} $cells {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [dict get $x_next $y] $y
    $inst setPlacementStatus FIRM
    dict incr x_next $y [$master getWidth]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      # the reset flop is held in reset, with its set released
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $spare_clock_net
      } elseif {[[$iterm getMTerm] getName] eq "SETN"} {
        $iterm connect $high_net
      } else {
        $iterm connect $low_net
      }
    }
  }
  [[$block findInst ${prefix}_tie_low_input] findITerm [lindex $::env(TIE_LOW) 1]] connect $low_net
  [[$block findInst ${prefix}_tie_high_input] findITerm [lindex $::env(TIE_HIGH) 1]] connect $high_net
  incr index
}

# supplies first, since a do-not-touch cell takes no new connection
add_global_connection -net VDD -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# share of the netlist's cell area
set spare_share [expr {100.0 * $spare_area / $cell_area}]
utl::info FLW 32 [format "spare cells %.1f um2, %.2f%% of %.1f um2" $spare_area $spare_share $cell_area]
lassign $::env(SPARE_SHARE_PCT) share_low share_high
if {$spare_share < $share_low || $spare_share > $share_high} {
  utl::error FLW 33 [format "spare share %.2f%% outside %s%% to %s%%" $spare_share $share_low $share_high]
}
