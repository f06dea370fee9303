# the timing model corrected for the block's on-chip variation, one mode and
# corner a session. write_timing_model measures every arc with the derates
# set aside, keeps the input constraints scalar and reads each output
# against a lumped load, so each arc of a timed port is rewritten from what
# the raw model reads better or worse than the flat design at that port and
# edge, in the top that the read-back builds, at every driver and load of
# the sweep: a setup or hold constraint becomes a table over the data pin's
# slew, a clock-to-output delay a table over the load that grows by the
# setup surplus, and a second clock-to-output arc, earlier by the hold
# surplus, gives the hold side. The flat design and the raw model both
# count from the same port delays, so the port delays cancel and what is
# left is the block's own derated delay against its underated one. The
# forwarded clock's arcs move first, in a session of their own, onto the
# flat design's arrival at the axi_aclk pin, since the register bus's arcs
# count from it. opensta keeps only the first of two arcs that agree in
# pins, kind and condition, so the earliest clock-to-output arc carries an
# sdf_cond of its own, which names no condition that SDF annotation uses
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set library ${design}_${mode}_$corner
set work $out/work
set raw $work/$library.raw.lib
set written $out/${design}_$mode.sdc
set pin_table $out/$design.pins.tsv
set flat $work/$mode.$corner.txt
foreach path [list $raw $written $pin_table $flat] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}
if {![dict exists {ss SS ff FF} $corner]} {
  error "unknown corner $corner"
}
source scripts/model_top.tcl
source scripts/port_slacks.tcl

# HANDOFF_STEP forwarded moves the forwarded clock's arcs of the raw model
# onto the flat design's arrival at the axi_aclk pin; the register bus's
# arcs count from that arrival. HANDOFF_STEP ports then corrects the arcs
# of every timed port on that model
set step $::env(HANDOFF_STEP)
set with_forwarded $work/$library.forwarded.lib
if {$step eq "forwarded"} {
  set model_in $raw
} elseif {$step eq "ports"} {
  set model_in $with_forwarded
} else {
  error "unknown step $step"
}
if {![file exists $model_in]} {
  error "$model_in is missing"
}

# the model in the top, with the kit buffers that drive the inputs
suppress_msg 1212
read_liberty $::env(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_[dict get {ss SS ff FF} $corner]_nldm_220122.lib.gz
read_liberty $model_in
model_top_netlist $design $pin_table $model_in $work/$mode.$corner.v
model_top_constraints $written [flat_references $flat] $work/$mode.$corner.sdc
read_sdc $work/$mode.$corner.sdc

proc shifted {line amount} {
  if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    error "unread values '$line'"
  }
  set moved [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $amount}]}]
  return "$head[join $moved ,]$tail"
}

if {$step eq "forwarded"} {
  set model_lines [forwarded_lines [get_pins u_block/axi_aclk]]
  write_text $work/$library.raw_forwarded.txt "[join $model_lines \n]\n"
  set flat_arrivals [read_forwarded $flat]
  set model_arrivals [read_forwarded $work/$library.raw_forwarded.txt]
  set lines [split [read_text $raw] \n]
  set kept {}
  set pin ""
  set side ""
  set table ""
  set moved 0
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {$pin eq "axi_aclk"} {
      if {[regexp {^\s*timing\(\)} $line]} {
        set side max
      }
      if {[regexp {sdf_cond : "early"} $line]} {
        set side min
      }
      regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
      if {[string match *values(* $line] && $table in {cell_rise cell_fall}} {
        set edge [string map {cell_ ""} $table]
        set line [shifted $line [expr {[dict get $flat_arrivals "$edge $side"] - [dict get $model_arrivals "$edge $side"]}]]
        incr moved
      }
    }
    lappend kept $line
  }
  if {$moved != 4} {
    error "$raw: $moved of the forwarded clock's 4 delay tables were moved"
  }
  set text [join $kept \n]
  write_text $with_forwarded $text
  set rows {}
  foreach key [lsort [dict keys $flat_arrivals]] {
    lappend rows [format "forwarded %s %.2f" $key [expr {[dict get $flat_arrivals $key] - [dict get $model_arrivals $key]}]]
  }
  write_text $work/$library.forwarded_corrections.txt "[join $rows \n]\n"
  puts "$library: forwarded clock arcs moved"
  exit
}

set model_lines [port_slack_lines $mode]
write_text $work/$library.raw_slacks.txt "[join $model_lines \n]\n"

# surplus of the raw model at every port and edge with the written
# constraints
set flat_slacks [read_port_slacks $flat]
set model_slacks [read_port_slacks $work/$library.raw_slacks.txt]
if {[lsort [dict keys $flat_slacks]] ne [lsort [dict keys $model_slacks]]} {
  set only_flat {}
  set only_model {}
  foreach key [dict keys $flat_slacks] {
    if {![dict exists $model_slacks $key]} {
      lappend only_flat $key
    }
  }
  foreach key [dict keys $model_slacks] {
    if {![dict exists $flat_slacks $key]} {
      lappend only_model $key
    }
  }
  error "the raw model and the flat design time other ports: flat only {$only_flat}, model only {$only_model}"
}
set surplus {}
dict for {key value} $flat_slacks {
  dict set surplus $key [expr {[lindex [dict get $model_slacks $key] 1] - [lindex $value 1]}]
}

# surplus at each driver and load of the sweep, the same top conditions in
# the flat design and around the raw model
set flat_sweep [lindex [read_sweep $work/$mode.$corner.sweep.txt] 0]
write_text $work/$library.raw_sweep.txt "[join [sweep_lines $mode u_block] \n]\n"
lassign [read_sweep $work/$library.raw_sweep.txt] model_sweep model_slews
if {[lsort [dict keys $flat_sweep]] ne [lsort [dict keys $model_sweep]]} {
  error "the raw model and the flat design time other ports in the sweep"
}
set sweep_surplus {}
dict for {key value} $flat_sweep {
  dict set sweep_surplus $key [expr {[dict get $model_sweep $key] - $value}]
}

# the correction of one table: an input's setup or hold constraint over
# the data pin's slew at each driver, an output's delay over the load at
# the pin, its own capacitance included, at each load. A point within
# 0.05 ps of slew of another would make the table step, so it is left out,
# and the written constraints' driver is kept first
proc correction {check pin edge} {
  global sweep_drivers sweep_loads sweep_surplus model_slews design
  set key "$check $pin $edge"
  if {[dict exists $sweep_surplus "driver [lindex $sweep_drivers 0] $key"]} {
    set points {}
    foreach driver [concat BUFx4_ASAP7_75t_R [lsearch -all -inline -not -exact $sweep_drivers BUFx4_ASAP7_75t_R]] {
      if {![dict exists $sweep_surplus "driver $driver $key"] || ![dict exists $model_slews "$driver $key"]} {
        error "the sweep has no $key with $driver"
      }
      set slew [dict get $model_slews "$driver $key"]
      if {[llength $points] > 0 && [tcl::mathfunc::min {*}[lmap point $points {expr {abs([lindex $point 0] - $slew)}}]] < 0.05} continue
      lappend points [list $slew [dict get $sweep_surplus "driver $driver $key"]]
    }
    set index {}
    set amounts {}
    foreach point [lsort -real -index 0 $points] {
      lappend index [lindex $point 0]
      lappend amounts [lindex $point 1]
    }
    return [list $index $amounts]
  }
  if {[dict exists $sweep_surplus "load [lindex $sweep_loads 0] $key"]} {
    set capacitance [get_property [get_lib_pins $design/$pin] capacitance]
    set index {}
    set amounts {}
    foreach load $sweep_loads {
      if {![dict exists $sweep_surplus "load $load $key"]} {
        error "the sweep has no $key at $load fF"
      }
      lappend index [expr {$capacitance + $load}]
      lappend amounts [dict get $sweep_surplus "load $load $key"]
    }
    return [list $index $amounts]
  }
  return ""
}

# a one-dimensional table at x, as opensta reads it: linear between
# points, and beyond the ends along the end segment
proc table_value {index values x} {
  set last [expr {[llength $index] - 1}]
  if {$last == 0} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < $last - 1 && $x > [lindex $index $segment+1]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc numbers {line} {
  if {![regexp {\("([^"]*)"\)} $line -> text]} {
    error "unread table line '$line'"
  }
  return [lmap number [split $text ,] {string trim $number}]
}

proc table_lines {indent index values} {
  return [list "$indent  index_1(\"[join [lmap value $index {format %.3f $value}] {, }]\");" \
    "$indent  values(\"[join [lmap value $values {format %.5f $value}] ,]\");"]
}

# arcs of the raw model, timing group by timing group
set model [split [read_text $model_in] \n]
set kept {}
set pin ""
set corrected 0
set roles {}
for {set index 0} {$index < [llength $model]} {incr index} {
  set line [lindex $model $index]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {![regexp {^\s*timing\(\)\s*\{} $line]} {
    lappend kept $line
    continue
  }
  set depth 0
  set group {}
  for {set last $index} {$last < [llength $model]} {incr last} {
    set text [lindex $model $last]
    lappend group $text
    incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
    if {$depth == 0} break
  }
  set index $last
  set body [join $group \n]
  regexp {related_pin : "([^"]+)"} $body -> related
  if {![regexp {timing_type : (\w+)} $body -> type]} {
    set type combinational
  }
  set check [expr {[string match setup_* $type] ? "setup" : [string match hold_* $type] ? "hold" : [string match *_edge $type] ? "output" : ""}]
  set timed 0
  foreach key [list "setup $pin rise" "setup $pin fall" "hold $pin rise" "hold $pin fall"] {
    if {[dict exists $surplus $key]} {
      set timed 1
      set group_name [lindex [dict get $flat_slacks $key] 0]
    }
  }
  if {$check eq "" || !$timed || $pin eq "axi_aclk"} {
    lappend kept {*}$group
    continue
  }

  # one arc of each kind per timed port, or the port's surplus would not
  # belong to one arc. A reset pin has a recovery arc to each domain that
  # it clears, and each of them moves by the pin's surplus
  if {[dict exists $roles "$pin $check"] && $group_name ne "resets"} {
    error "$pin has more than one $check arc ([dict get $roles "$pin $check"] and $related)"
  }
  dict set roles "$pin $check" $related

  if {$check in {setup hold}} {
    set table ""
    foreach text $group {
      if {[regexp {^(\s*)(rise|fall)_constraint\((\w+)\)\s*\{} $text -> indent edge template]} {
        set table $edge
        if {$template ne "scalar"} {
          error "$pin has a $type table over $template, where a scalar was expected"
        }
        set correction [correction $check $pin $edge]
        if {$correction eq ""} {
          error "$pin has a $type arc for a $edge edge that the flat design does not time"
        }
        lappend kept "$indent${edge}_constraint(constrained_slew) \{"
        continue
      }
      if {[string match *values(* $text] && $table ne ""} {
        set raw_value [lindex [numbers $text] 0]
        lassign [correction $check $pin $table] slews amounts
        regexp {^(\s*)} $text -> indent
        lappend kept {*}[table_lines [string range $indent 2 end] $slews [lmap amount $amounts {expr {$raw_value + $amount}}]]
        set table ""
        continue
      }
      lappend kept $text
    }
  } else {
    # the latest arc for setup, then the earliest for hold
    foreach {side sign} {setup 1 hold -1} {
      set table ""
      set raw_index {}
      foreach text $group {
        regexp {^\s*(\w+)\([^)]*\)\s*\{} $text -> table
        if {$table in {cell_rise cell_fall} && [string match *index_1(* $text]} {
          set raw_index [numbers $text]
          continue
        }
        if {$table in {cell_rise cell_fall} && [string match *values(* $text]} {
          set edge [string map {cell_ ""} $table]
          set correction [correction $side $pin $edge]
          if {$correction eq ""} {
            error "$pin has a $type arc for a $table edge that the flat design does not time for $side"
          }
          lassign $correction loads amounts
          set raw_values [numbers $text]
          set values [lmap load $loads amount $amounts {expr {[table_value $raw_index $raw_values $load] + $sign * $amount}}]
          regexp {^(\s*)} $text -> indent
          lappend kept {*}[table_lines [string range $indent 2 end] $loads $values]
          continue
        }
        lappend kept $text
        if {$side eq "hold" && [regexp {^\s*timing_type :} $text]} {
          lappend kept "        sdf_cond : \"early\";"
        }
      }
    }
  }
  incr corrected
}
if {$corrected == 0} {
  error "no arc of $raw was corrected"
}

# every timed port must have had its arcs
dict for {key value} $surplus {
  lassign $key check pin edge
  set kind [expr {[lindex [dict get $flat_slacks $key] 0] in {dac_output bus_outputs scan_out} ? "output" : $check}]
  if {![dict exists $roles "$pin $kind"]} {
    error "$pin is timed for $check in the flat design but has no $kind arc in $raw"
  }
}

set text [join $kept \n]
if {![regsub {comment : "([^"]*)";} $text "comment : \"\\1, arcs corrected for on-chip variation over input slew and output load\";" text]} {
  error "the raw model has no comment attribute"
}
set template_start [string first "\n  lu_table_template(" $text]
if {$template_start < 0} {
  error "the raw model has no table template"
}
set slew_template [list "  lu_table_template(constrained_slew) \{" "    variable_1 : constrained_pin_transition;" \
  "    index_1(\"1.0, 10.0, 100.0, 1000.0\");" "  \}"]
set text "[string range $text 0 $template_start][join $slew_template \n][string range $text $template_start end]"
write_text $out/$library.lib $text

set rows {}
dict for {key value} $surplus {
  lappend rows [format "%s %.2f" $key $value]
}
dict for {key value} $sweep_surplus {
  lappend rows [format "sweep %s %.2f" $key $value]
}
write_text $work/$library.corrections.txt "[join [lsort $rows] \n]\n"
puts "$library: $corrected arcs corrected at [dict size $surplus] port edges, [dict size $sweep_surplus] sweep points"
