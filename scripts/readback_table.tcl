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

# worst slack per port group, model against flat
set rows {{mode corner ports "setup flat" "setup model" difference "hold flat" "hold model" difference "ports timed"}}
foreach mode $modes {
  foreach corner {ss ff} {
    set model {}
    set timed {}
    foreach line [read_lines $out/$mode.$corner.txt] {
      if {[regexp {^(setup|hold) (\w+) (-?[0-9.]+) ports (\d+) of (\d+)$} $line -> check group slack count total]} {
        dict set model $check,$group $slack
        dict set timed $group "$count of $total"
      } elseif {![regexp {^(written lines kept \d+ left out \d+|reference \S+ \S+ -?[0-9.]+)$} $line]} {
        error "$out/$mode.$corner.txt: unread line '$line'"
      }
    }
    set flat {}
    foreach line [read_lines $flat_dir/$mode.$corner.txt] {
      if {[regexp {^(setup|hold) (\w+) (-?[0-9.]+)$} $line -> check group slack]} {
        dict set flat $check,$group $slack
      } elseif {![regexp {^(reference \S+ \S+|mean \S+|pin \S+) -?[0-9.]+$} $line]} {
        error "$flat_dir/$mode.$corner.txt: unread line '$line'"
      }
    }
    if {[dict size $timed] == 0} {
      error "$out/$mode.$corner.txt holds no port group"
    }
    dict for {group ports} $timed {
      set row [list $mode [string toupper $corner] [string map {_ " " dac DAC} $group]]
      foreach check {setup hold} {
        if {![dict exists $flat $check,$group]} {
          error "$flat_dir/$mode.$corner.txt has no $check $group"
        }
        set flat_slack [dict get $flat $check,$group]
        set model_slack [dict get $model $check,$group]
        lappend row $flat_slack $model_slack [format %+.1f [expr {$model_slack - $flat_slack}]]
      }
      lappend rows [lappend row $ports]
    }
  }
}
set text "Timing models against the flat design\n"
append text "-------------------------------------\n\n"
append text "Worst slack in ps of each port group. The difference is the model's slack less the flat design's.\n\n"
append text [simple_table $rows] \n\n

# clock-to-output arcs of each output pin, by table and load index
proc output_arcs {path} {
  set arcs {}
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
    }
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
    if {$type ni {rising_edge falling_edge} || $table ni {cell_rise cell_fall} || ![string match *values(* $line]} continue
    if {![regexp {^\s*values\("([-0-9., ]+)"\);$} $line -> numbers]} {
      error "$path: unread values of $pin from $related '$line'"
    }
    dict set arcs "$pin $related $type $table" [split [string map {" " ""} $numbers] ,]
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
