# the timing model corrected for the block's on-chip variation, one mode and
# corner a session. write_timing_model measures every arc with the derates
# set aside, so each arc of a timed port moves by what the raw model reads
# better or worse than the flat design at that port and edge, in the top
# that the read-back builds: a setup or hold constraint grows by the
# model's surplus, a clock-to-output delay grows by the setup surplus, and a
# second clock-to-output arc, earlier by the hold surplus, gives the hold
# side. The flat design and the raw model both count from the same port
# delays, so the port delays cancel and what is left is the block's own
# derated delay against its underated one. The forwarded clock's arcs move
# first, in a session of their own, onto the flat design's arrival at the
# axi_aclk pin, since the register bus's arcs count from it. opensta keeps
# only the first of two arcs that agree in pins, kind and condition, so the
# earliest clock-to-output arc carries an sdf_cond of its own, which names
# no condition that SDF annotation uses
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

# surplus of the raw model at every port and edge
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
proc surplus {check pin edge} {
  global surplus
  set key "$check $pin $edge"
  return [expr {[dict exists $surplus $key] ? [dict get $surplus $key] : ""}]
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
  set timed [expr {[surplus setup $pin rise] ne "" || [surplus setup $pin fall] ne "" || [surplus hold $pin rise] ne "" || [surplus hold $pin fall] ne ""}]
  if {$check eq "" || !$timed || $pin eq "axi_aclk"} {
    lappend kept {*}$group
    continue
  }

  # one arc of each kind per timed port, or the port's surplus would not
  # belong to one arc
  if {[dict exists $roles "$pin $check"]} {
    error "$pin has more than one $check arc ([dict get $roles "$pin $check"] and $related)"
  }
  dict set roles "$pin $check" $related

  if {$check in {setup hold}} {
    set table ""
    foreach text $group {
      regexp {^\s*(\w+)\([^)]*\)\s*\{} $text -> table
      if {[string match *values(* $text] && $table in {rise_constraint fall_constraint}} {
        set amount [surplus $check $pin [string map {_constraint ""} $table]]
        if {$amount eq ""} {
          error "$pin has a $type arc for a $table edge that the flat design does not time"
        }
        set text [shifted $text $amount]
      }
      lappend kept $text
    }
  } else {
    # the latest arc for setup, then the earliest for hold
    foreach {side sign} {setup 1 hold -1} {
      set table ""
      foreach text $group {
        regexp {^\s*(\w+)\([^)]*\)\s*\{} $text -> table
        if {[string match *values(* $text] && $table in {cell_rise cell_fall}} {
          set amount [surplus $side $pin [string map {cell_ ""} $table]]
          if {$amount eq ""} {
            error "$pin has a $type arc for a $table edge that the flat design does not time for $side"
          }
          set text [shifted $text [expr {$sign * $amount}]]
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
if {![regsub {comment : "([^"]*)";} $text "comment : \"\\1, arcs corrected for on-chip variation\";" text]} {
  error "the raw model has no comment attribute"
}
write_text $out/$library.lib $text

set rows {}
dict for {key value} [dict map {key value} $surplus {format %.2f $value}] {
  lappend rows "$key $value"
}
write_text $work/$library.corrections.txt "[join [lsort $rows] \n]\n"
puts "$library: $corrected arcs corrected at [dict size $surplus] port edges"
