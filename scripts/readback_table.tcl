set design $::env(DESIGN)
set out $::env(READBACK_DIR)
set flat_dir $::env(READBACK_INTEGRATION_DIR)
set handoff $::env(READBACK_HANDOFF_DIR)
set modes {func_f1 func_f2 scan_shift}

proc read_lines {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return [split [string trim $text] \n]
}

proc simple_table {rows} {
  set widths {}
  foreach row $rows {
    for {set column 0} {$column < [llength $row]} {incr column} {
      set length [string length [lindex $row $column]]
      if {$column >= [llength $widths]} {
        lappend widths $length
      } elseif {$length > [lindex $widths $column]} {
        lset widths $column $length
      }
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

# every timed port, model against flat, with the written constraints and
# with the second set of top conditions: the model may read at most 1 ps
# better than the flat design at any port and edge, and at most 10 ps worse
# at each group's worst port. The forwarded clock's arrival at its pin may
# differ by at most 2 ps
source scripts/port_slacks.tcl
set better_limit 1.0
set worse_limit 10.0
set forwarded_limit 2.0
set failures {}
set rows {{conditions mode corner ports check "ports timed" "worst flat" "worst model" "most better" "at the worst port" result}}
set margins {}
set forwarded_rows {{conditions mode corner edge "flat earliest" "model earliest" "flat latest" "model latest" result}}
foreach conditions {written other} {
  set suffix [expr {$conditions eq "other" ? ".other" : ""}]
  foreach mode $modes {
    foreach corner {ss ff} {
      set model_path $out/$mode.$corner$suffix.txt
      set flat_path $flat_dir/$mode.$corner$suffix.txt
      set label "$mode $corner[expr {$conditions eq "other" ? " other" : ""}]"
      foreach line [read_lines $model_path] {
        if {![regexp {^forwarded ((rise|fall) (min|max) -?[0-9.]+|missing)$} $line] && ![regexp {^(written lines kept \d+ left out \d+|reference \S+ \S+ -?[0-9.]+|(setup|hold) \w+ -?[0-9.]+ ports \d+ of \d+|port (setup|hold) \w+ \S+ (rise|fall) -?[0-9.]+)$} $line]} {
          error "$model_path: unread line '$line'"
        }
      }
      foreach line [read_lines $flat_path] {
        if {![regexp {^((reference \S+ \S+|mean \S+|pin \S+|setup \w+|hold \w+) -?[0-9.]+|port (setup|hold) \w+ \S+ (rise|fall) -?[0-9.]+|forwarded (rise|fall) (min|max) -?[0-9.]+)$} $line]} {
          error "$flat_path: unread line '$line'"
        }
      }
      set model [read_port_slacks $model_path]
      set flat [read_port_slacks $flat_path]
      foreach key [dict keys $flat] {
        if {![dict exists $model $key]} {
          lappend failures "$label: $key is timed in the flat design and not through the model"
        }
      }
      foreach key [dict keys $model] {
        if {![dict exists $flat $key]} {
          lappend failures "$label: $key is timed through the model and not in the flat design"
        }
      }

      # per group and check: worst slacks, the largest surplus of the model,
      # and the difference at the port that is worst in the flat design
      set groups {}
      dict for {key value} $flat {
        lassign $value group slack
        if {[dict exists $model $key]} {
          dict lappend groups "$group [lindex $key 0]" $key
        }
      }
      foreach {group direction patterns} $port_groups {
        foreach check {setup hold} {
          if {![dict exists $groups "$group $check"]} continue
          set keys [dict get $groups "$group $check"]
          set worst_key [lindex [lsort -real -index 1 [lmap key $keys {list $key [lindex [dict get $flat $key] 1]}]] 0 0]
          set worst_flat [lindex [dict get $flat $worst_key] 1]
          set worst_model [tcl::mathfunc::min {*}[lmap key $keys {lindex [dict get $model $key] 1}]]
          set most_better -1e9
          set most_better_key ""
          foreach key $keys {
            set difference [expr {[lindex [dict get $model $key] 1] - [lindex [dict get $flat $key] 1]}]
            if {$difference > $most_better} {
              set most_better $difference
              set most_better_key $key
            }
            if {$difference > $better_limit} {
              lappend failures [format "%s: %s reads %.2f ps better through the model" $label $key $difference]
            }
          }
          set at_worst [expr {[lindex [dict get $model $worst_key] 1] - $worst_flat}]
          set result pass
          if {$at_worst < -$worse_limit} {
            lappend failures [format "%s: %s, the worst %s port of %s, reads %.2f ps worse through the model" \
              $label $worst_key $check $group [expr {-$at_worst}]]
            set result fail
          }
          if {$most_better > $better_limit} {
            set result fail
          }
          set ports [llength [lsort -unique [lmap key $keys {lindex $key 1}]]]
          lappend rows [list $conditions $mode [string toupper $corner] [string map {_ " " dac DAC} $group] $check $ports \
            [format %.1f $worst_flat] [format %.1f $worst_model] [format %+.1f $most_better] [format %+.1f $at_worst] $result]
          set margin [expr {max(0.0, $most_better)}]
          if {![dict exists $margins "$group $check"] || [dict get $margins "$group $check"] < $margin} {
            dict set margins "$group $check" $margin
          }
        }
      }

      # the forwarded clock at the block's pin
      set flat_forwarded [read_forwarded $flat_path]
      if {[lsearch -exact [read_lines $model_path] "forwarded missing"] >= 0} {
        lappend failures "$label: axi_aclk has no arrival at the block's pin through the model"
        lappend forwarded_rows [list $conditions $mode [string toupper $corner] both \
          [format %.1f [dict get $flat_forwarded "rise min"]] none [format %.1f [dict get $flat_forwarded "rise max"]] none fail]
        continue
      }
      set model_forwarded [read_forwarded $model_path]
      foreach edge {rise fall} {
        set result pass
        foreach side {min max} {
          set flat_arrival [dict get $flat_forwarded "$edge $side"]
          set model_arrival [dict get $model_forwarded "$edge $side"]
          if {abs($model_arrival - $flat_arrival) > $forwarded_limit} {
            lappend failures [format "%s: axi_aclk's %s arrives at %.1f ps (%s) through the model and at %.1f ps in the flat design" \
              $label $edge $model_arrival $side $flat_arrival]
            set result fail
          }
        }
        lappend forwarded_rows [list $conditions $mode [string toupper $corner] $edge \
          [format %.1f [dict get $flat_forwarded "$edge min"]] [format %.1f [dict get $model_forwarded "$edge min"]] \
          [format %.1f [dict get $flat_forwarded "$edge max"]] [format %.1f [dict get $model_forwarded "$edge max"]] $result]
      }
    }
  }
}
set text "Timing models against the flat design\n"
append text "-------------------------------------\n\n"
append text "Slack in ps at every timed port and edge, with the written constraints (written) and with BUFx2 drivers at the data inputs, 15 fF at the DAC and scan outputs, 20 fF at the register bus outputs and every port delay $other_delay_offset ps later (other). \"Most better\" is the largest amount by which the model reads better than the flat design at one port and edge of the group (limit $better_limit ps). \"At the worst port\" is the model's slack less the flat design's at the group's worst port in the flat design (limit -$worse_limit ps).\n\n"
append text [simple_table $rows] \n\n
set margin_rows {{ports check "margin to add"}}
dict for {key margin} $margins {
  lassign $key group check
  lappend margin_rows [list [string map {_ " " dac DAC} $group] $check [format %.1f $margin]]
}
append text "Margin that a top adds to each group's slack through the models, the largest surplus of any mode, corner and set of top conditions\n\n"
append text [simple_table $margin_rows] \n\n
append text "Forwarded clock at the block's pin\n"
append text "----------------------------------\n\n"
append text "Arrival in ps of each axi_aclk edge at the block's pin, from its own edge time (limit $forwarded_limit ps).\n\n"
append text [simple_table $forwarded_rows] \n\n

# clock-to-output arcs of each output pin, by table and load index
proc output_arcs {path} {
  set arcs {}
  set arc_count {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line [read_lines $path] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set table ""
      dict incr arc_count $pin
    }
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
    if {$type ni {rising_edge falling_edge} || $table ni {cell_rise cell_fall} || ![string match *values(* $line]} continue
    if {![regexp {^\s*values\("([-0-9., ]+)"\);$} $line -> numbers]} {
      error "$path: unread values of $pin from $related '$line'"
    }
    dict set arcs "$pin $related $type $table [dict get $arc_count $pin]" [split [string map {" " ""} $numbers] ,]
  }
  if {[dict size $arcs] == 0} {
    error "$path has no clock-to-output arc"
  }
  return $arcs
}

set outputs {
  dac_output {out_data* out_valid}
  bus_outputs {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}
  scan_out {scan_out*}
  forwarded_clock {axi_aclk}
}
set rows {{mode ports pins "SS, least load" "FF, least load" "FF / SS" "FF not faster" "at or below 0"}}
foreach mode $modes {
  set slow [output_arcs $handoff/${design}_${mode}_ss.lib]
  set fast [output_arcs $handoff/${design}_${mode}_ff.lib]
  if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    error "$mode: the SS and FF models differ in their clock-to-output arcs"
  }
  set grouped {}
  dict for {key values} $slow {
    set pin [lindex $key 0]
    set found ""
    foreach {group patterns} $outputs {
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          set found $group
        }
      }
    }
    if {$found eq ""} {
      error "$mode: output $pin is in no port group"
    }
    dict lappend grouped $found $key
  }
  dict for {group keys} $grouped {
    set pins [lsort -unique [lmap key $keys {lindex $key 0}]]
    set slow_first [lmap key $keys {lindex [dict get $slow $key] 0}]
    set fast_first [lmap key $keys {lindex [dict get $fast $key] 0}]
    # a clock arc can hold an edge's offset as a delay below zero, which
    # takes no ratio
    set ratios {}
    set not_faster 0
    set not_positive 0
    foreach key $keys {
      foreach slow_value [dict get $slow $key] fast_value [dict get $fast $key] {
        if {$slow_value <= 0 || $fast_value <= 0} {
          incr not_positive
          continue
        }
        lappend ratios [expr {$fast_value / $slow_value}]
        if {$fast_value >= $slow_value} {
          incr not_faster
        }
      }
    }
    lappend rows [list $mode [string map {_ " " dac DAC} $group] [llength $pins] \
      [format "%.1f to %.1f" [tcl::mathfunc::min {*}$slow_first] [tcl::mathfunc::max {*}$slow_first]] \
      [format "%.1f to %.1f" [tcl::mathfunc::min {*}$fast_first] [tcl::mathfunc::max {*}$fast_first]] \
      [format "%.3f to %.3f" [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]] \
      "$not_faster of [llength $ratios]" $not_positive]
  }
}
append text "Clock-to-output arcs, FF model against SS model\n"
append text "-----------------------------------------------\n\n"
append text "Delays in ps at the least load of each table. The ratio and the count of values where FF is not faster cover every rise and fall value of every arc above 0 ps in both models.\n\n"
append text [simple_table $rows] \n

set file [open $out/comparison.rst w]
puts -nonewline $file $text
close $file
puts -nonewline $text
if {[llength $failures] > 0} {
  puts "readback: [llength $failures] ports outside the bounds"
  foreach failure [lrange $failures 0 49] {
    puts "  $failure"
  }
  exit 1
}
puts "readback: every timed port within the bounds"
