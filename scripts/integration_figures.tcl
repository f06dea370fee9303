# port margins and reference arrivals, one mode and corner a session: with
# several corners loaded, opensta gives the generated clocks the slow
# corner's latency at the fast corner too

# INTEGRATION_REFERENCES names whose reference registers count: signoff
# (those that the sign-off resolved, which these figures must repeat) or
# constraints (those that the constraints choose here, for the hand-off,
# which comes before the sign-off)
set mode $::env(INTEGRATION_MODE)
set corner $::env(INTEGRATION_CORNER)
set reference_source $::env(INTEGRATION_REFERENCES)
if {$reference_source ni {signoff constraints}} {
  error "unknown reference source $reference_source"
}
set inputs [list $::env(INTEGRATION_DB) $::env(INTEGRATION_SPEF) constraints/$mode.sdc]
if {$reference_source eq "signoff"} {
  set timing_dir $::env(INTEGRATION_SIGNOFF_DIR)/timing/$mode/[string toupper $corner]
  lappend inputs $timing_dir/effective.sdc
}
foreach path $inputs {
  if {![file exists $path]} {
    error "$path is missing"
  }
}
if {![dict exists {ss SS tt TT ff FF} $corner]} {
  error "unknown corner $corner"
}
set kit_corner [dict get {ss SS tt TT ff FF} $corner]

# libraries at the session's corner
set lib_dir $::env(KIT_LIB_DIR)
suppress_message STA 1212
foreach vt $::env(VT_FLAVORS) {
  set vt_name [string map {L LVT R RVT SL SLVT} $vt]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt_name}_${kit_corner}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${kit_corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(INTEGRATION_DB)
read_spef $::env(INTEGRATION_SPEF)

# reference registers as the sign-off resolved them
set references {}
if {$reference_source eq "signoff"} {
  set file [open $timing_dir/effective.sdc]
  set written [read $file]
  close $file
  foreach {line clock pin} [regexp -all -inline -line {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
    dict set references $clock $pin 1
  }
  if {[dict size $references] == 0} {
    error "$timing_dir/effective.sdc names no reference pin"
  }
}

# a clock gate's test input held high makes opensta drop the kit gate's only
# rising arc, so in shift it is held low with the enable free, as the gate
# times when open. It is set ahead of the constraints, so that their mean
# arrivals count the registers behind the gates as the sign-off's do.
if {$mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  foreach inst [[ord::get_db_block] getInsts] {
    set gate [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] || [sta::pin_sim_logic_value [get_pins $gate/SE]] ne "1"} continue
    if {[sta::pin_sim_logic_value [get_pins $gate/ENA]] ne "X"} {
      error "$gate: enable held constant in shift, so the gate cannot be timed open"
    }
    set_case_analysis 0 [get_pins $gate/SE]
  }
}

# every port delay as the constraints set it, so that the read-back's
# second set of top conditions can set it again later
set port_delay_calls {}
foreach direction {input output} {
  rename set_${direction}_delay constraint_set_${direction}_delay
  proc set_${direction}_delay {args} [string map [list DIRECTION $direction] {
    lappend ::port_delay_calls [list DIRECTION $args]
    constraint_set_DIRECTION_delay {*}$args
  }]
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach direction {input output} {
  rename set_${direction}_delay {}
  rename constraint_set_${direction}_delay set_${direction}_delay
}

# every reference register must be the one that the sign-off named, or the
# margins below would count from another edge
if {$reference_source eq "constraints"} {
  foreach chosen [array names ::clock_arrival::chosen] {
    lassign [split $chosen ,] clock pin
    dict set references $clock $pin 1
  }
  if {[dict size $references] == 0} {
    error "the constraints chose no reference register"
  }
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "$clock has more than one reference pin in $timing_dir/effective.sdc: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  if {![info exists ::clock_arrival::chosen($clock,$pin)]} {
    error "the constraints counted $clock from [array names ::clock_arrival::chosen $clock,*], the sign-off from $pin"
  }
}

# timing update
sta::worst_slack_cmd max

proc arrival {clock pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock]} {
    error "$clock does not reach [get_full_name $pin]"
  }
  return [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
}

# reference arrivals from the selected pin
set lines {}
dict for {clock pins} $references {
  set pin [lindex [dict keys $pins] 0]
  lappend lines [format "reference %s %s %.1f" $clock $pin [arrival $clock [get_pins $pin]]]
}
lappend lines [format "mean aclk %.1f" [mean_clock_arrival aclk]]
lappend lines [format "pin axi_aclk %.1f" [arrival axi_aclk [sta::get_port_pin [get_ports axi_aclk]]]]

# the forwarded clock at its pin, earliest and latest
source scripts/model_top.tcl
source scripts/port_slacks.tcl
lappend lines {*}[forwarded_lines [sta::get_port_pin [get_ports axi_aclk]]]

# worst slack at each interface's ports, then at each port
proc worst_slack {direction ports side} {
  set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no [expr {$side eq "max" ? "setup" : "hold"}] path $direction [get_full_name [lindex $ports 0]] and the others"
  }
  return [get_property [lindex $paths 0] slack]
}

foreach {name direction patterns} $port_groups {
  if {![port_group_timed $name $mode]} continue
  set ports [get_ports $patterns]
  foreach check [port_group_checks $name] {
    lappend lines [format "%s %s %.1f" $check $name [worst_slack $direction $ports [dict get {setup max hold min} $check]]]
  }
}
lappend lines {*}[port_slack_lines $mode]

# written only once every figure is in
write_text $::env(INTEGRATION_DIR)/$mode.$corner.txt "[join $lines \n]\n"

# the models' corners only: for the hand-off, each port's slack at the
# correction's drivers and loads; for the read-back, the second set of top
# conditions, with every port delay of the constraints set again, later by
# the offset
if {$corner eq "tt"} {
  exit
}
if {$reference_source eq "constraints"} {
  write_text $::env(INTEGRATION_DIR)/$mode.$corner.sweep.txt "[join [sweep_lines $mode] \n]\n"
  exit
}
foreach call $port_delay_calls {
  lassign $call direction arguments
  set moved {}
  set delay_seen 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in {-clock -reference_pin}} {
      lappend moved $argument [lindex $arguments [incr index]]
    } elseif {[string match -* $argument] || $delay_seen} {
      lappend moved $argument
    } else {
      lappend moved [expr {$argument + $other_delay_offset}]
      set delay_seen 1
    }
  }
  set_${direction}_delay {*}$moved
}
other_conditions
set lines [forwarded_lines [sta::get_port_pin [get_ports axi_aclk]]]
lappend lines {*}[port_slack_lines $mode]
write_text $::env(INTEGRATION_DIR)/$mode.$corner.other.txt "[join $lines \n]\n"
