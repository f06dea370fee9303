# port groups of the block, each timed from or to its ports; the flat
# figures, the model correction and the read-back all use them
set port_groups {
  sample_input from {in_data* in_valid}
  dac_output to {out_data* out_valid}
  observation from {obs_data* obs_valid}
  bus_inputs from {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
  bus_outputs to {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}
  scan_in from {scan_in*}
  scan_out to {scan_out*}
}

# scan_en gates scan_out to 0 in operation
proc port_group_timed {group mode} {
  return [expr {$group ne "scan_out" || $mode eq "scan_shift"}]
}

# the reset pins are asynchronous: a bound to the first synchronizer stage,
# and no hold check
lappend port_groups resets from {rst_core_n rst_axi_n rst_orx_n}
proc port_group_checks {group} {
  return [expr {$group eq "resets" ? {setup} : {setup hold}}]
}

# worst setup and hold slack at every port of the groups, for each edge at
# the port: the data edge at an input, the output's own edge at an output.
# A port or edge without a path (slack INF) is left out, since no arc times
# it. Lines read "port CHECK GROUP PORT EDGE SLACK", with PORT the name in
# the block and the slack in ps
proc port_slack_lines {mode {directions {from to}}} {
  global port_groups
  sta::worst_slack_cmd max
  set lines {}
  foreach {group direction patterns} $port_groups {
    if {![port_group_timed $group $mode] || $direction ni $directions} continue
    foreach port [get_ports $patterns] {
      set pin [sta::get_port_pin $port]
      foreach {check side} {setup max hold min} {
        foreach edge {rise fall} {
          set slack [get_property $pin slack_${side}_$edge]
          if {$slack eq "INF"} continue
          lappend lines [format "port %s %s %s %s %.2f" $check $group [get_full_name $port] $edge $slack]
        }
      }
    }
  }
  return $lines
}

# the lines above read back into a dictionary keyed "CHECK PORT EDGE",
# with the group beside the slack
proc read_port_slacks {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set slacks {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^port (setup|hold) (\w+) (\S+) (rise|fall) (-?[0-9.]+)$} $line -> check group port edge slack]} {
      dict set slacks "$check $port $edge" [list $group $slack]
    }
  }
  if {[dict size $slacks] == 0} {
    error "$path holds no port slack"
  }
  return $slacks
}

# earliest or latest arrival of a clock's edge at a pin, from the clock
# paths alone: a generated clock's own pin also holds an unclocked path
proc clock_arrival {pin clock edge side} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set symbol [dict get {rise ^ fall v} $edge]
  set arrivals {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* $clock $symbol (clock*" [$path tag]]} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {[llength $arrivals] == 0} {
    error "no $edge of $clock arrives at [get_full_name $pin]"
  }
  return [expr {$side eq "min" ? [tcl::mathfunc::min {*}$arrivals] : [tcl::mathfunc::max {*}$arrivals]}]
}

proc clock_rise_arrival {pin clock side} {
  return [clock_arrival $pin $clock rise $side]
}

# loads of the forwarded clock's table in the models, in fF
set forwarded_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# the forwarded clock's edges at a pin, earliest and latest, each less the
# last edge time of the clock before it: lines "forwarded EDGE SIDE
# LATENCY" in ps. The flat design counts the fall from the clock's own fall
# edge, and a top that generates axi_aclk at the block's pin from the source
# pin's rise counts it from that rise, so both are taken modulo half the
# period, which every latency here stays below
proc forwarded_lines {pin} {
  # a generated clock's period is known only after a timing update
  sta::worst_slack_cmd max
  set half_period [expr {[get_property [get_clocks axi_aclk] period] / 2.0}]
  set lines {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set arrival [clock_arrival $pin axi_aclk $edge $side]
      set latency [expr {$arrival - floor($arrival / $half_period) * $half_period}]
      lappend lines [format "forwarded %s %s %.2f" $edge $side $latency]
    }
  }
  return $lines
}

# the lines above read back into a dictionary keyed "EDGE SIDE"
proc read_forwarded {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set arrivals {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^forwarded (rise|fall) (min|max) (-?[0-9.]+)$} $line -> edge side arrival]} {
      dict set arrivals "$edge $side" $arrival
    }
  }
  if {[dict size $arrivals] != 4} {
    error "$path holds [dict size $arrivals] of the forwarded clock's 4 arrivals"
  }
  return $arrivals
}

# top conditions other than the written constraints' (BUFx4 drivers, 5 fF
# at the DAC and scan outputs, 10 fF at the register bus), which the model
# correction measures and the read-back checks. The drivers go on every data
# input that the constraints drive, the loads on every timed output but
# axi_aclk
set data_input_patterns {in_data* in_valid obs_data* obs_valid rst_core_n rst_axi_n rst_orx_n test_mode scan_en scan_in*
  s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
set output_patterns {out_data* out_valid scan_out* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}

# the correction's points: drivers whose slews at the block's data pins
# span the specification's BUFx4 on both sides, and loads from none to
# past the model's table, the written ones among them. The flat design's
# delay bends most between 0 and 20 fF at the long DAC output wires, so
# the loads lie closest there
set sweep_drivers {BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R INVx2_ASAP7_75t_R
  INVx1_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set sweep_loads {0 2 5 7 10 13 17 22 30 45 70 100}

# slack at every port under each driver on the inputs, then under each
# load on the outputs: lines "sweep driver CELL port ..." and "sweep load
# FF port ...". Where block is given (the model's instance), the slew at
# each of its data pins follows as "slew CELL CHECK PIN EDGE SLEW"
proc sweep_lines {mode {block ""}} {
  global sweep_drivers sweep_loads data_input_patterns output_patterns port_groups
  set lines {}
  set inputs [get_ports $data_input_patterns]
  foreach driver $sweep_drivers {
    set_driving_cell -lib_cell $driver -pin Y $inputs
    foreach line [port_slack_lines $mode from] {
      lappend lines "sweep driver $driver $line"
    }
    if {$block eq ""} continue
    foreach {group direction patterns} $port_groups {
      if {$direction ne "from" || ![port_group_timed $group $mode]} continue
      foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set pin [get_pins $block/$name]
        foreach {check side} {setup max hold min} {
          foreach edge {rise fall} {
            lappend lines [format "slew %s %s %s %s %.3f" $driver $check $name $edge [get_property $pin slew_${side}_$edge]]
          }
        }
      }
    }
  }
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
  set outputs [get_ports $output_patterns]
  foreach load $sweep_loads {
    set_load -pin_load $load $outputs
    foreach line [port_slack_lines $mode to] {
      lappend lines "sweep load $load $line"
    }
  }
  return $lines
}

# the second set of top conditions that the read-back times: BUFx2
# drivers, 15 fF at the DAC and scan outputs, 20 fF at the register bus
# outputs, and every port delay 20 ps later than written, which the caller
# applies as it reads the constraints
set other_delay_offset 20.0
proc other_conditions {} {
  global data_input_patterns
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $data_input_patterns]
  set_load -pin_load 15 [get_ports {out_data* out_valid scan_out*}]
  set_load -pin_load 20 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
}

# sweep lines read back into a dictionary keyed "KIND POINT CHECK PORT
# EDGE" with the slack, and slews keyed "CELL CHECK PORT EDGE"
proc read_sweep {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set slacks {}
  set slews {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^sweep (driver|load) (\S+) port (setup|hold) \w+ (\S+) (rise|fall) (-?[0-9.]+)$} $line -> kind point check port edge slack]} {
      dict set slacks "$kind $point $check $port $edge" $slack
    } elseif {[regexp {^slew (\S+) (setup|hold) (\S+) (rise|fall) ([0-9.]+)$} $line -> driver check port edge slew]} {
      dict set slews "$driver $check $port $edge" $slew
    }
  }
  if {[dict size $slacks] == 0} {
    error "$path holds no sweep"
  }
  return [list $slacks $slews]
}
