set design $::env(DESIGN)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set handoff $::env(READBACK_HANDOFF_DIR)
set out $::env(READBACK_DIR)
set model $handoff/${design}_${mode}_$corner.lib
set written $handoff/${design}_$mode.sdc
set pin_table $handoff/$design.pins.tsv
set flat $::env(READBACK_INTEGRATION_DIR)/$mode.$corner.txt
foreach path [list $model $written $pin_table $flat] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}
if {![dict exists {ss SS ff FF} $corner]} {
  error "unknown corner $corner"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# reference arrivals of the flat design at this mode and corner
set references {}
foreach line [split [string trim [read_text $flat]] \n] {
  if {[regexp {^reference (\S+) (\S+) (-?[0-9.]+)$} $line -> clock pin arrival]} {
    dict set references $clock [list $pin $arrival]
  } elseif {![regexp {^(mean|pin|setup|hold) \S+ -?[0-9.]+$} $line]} {
    error "$flat: unread line '$line'"
  }
}
if {[dict size $references] == 0} {
  error "$flat names no reference register"
}

# the model and the kit buffers that drive the inputs
suppress_msg 1212
read_liberty $::env(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_[dict get {ss SS ff FF} $corner]_nldm_220122.lib.gz
read_liberty $model

# top netlist: every signal pin of the pin table on a top port of its name
set widths {}
foreach line [lrange [split [string trim [read_text $pin_table]] \n] 2 end] {
  set pin [lindex [split $line \t] 0]
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  } elseif {[regexp {^\w+$} $pin]} {
    dict set widths $pin 0
  } else {
    error "$pin_table: unread pin '$pin'"
  }
}
set model_ports [lsearch -all -inline -not -regexp [lmap port [get_lib_pins $design/*] {get_name $port}] {\[|^VDD$|^VSS$}]
if {[lsort $model_ports] ne [lsort [dict keys $widths]]} {
  error "$model and $pin_table differ in their signal pins"
}
set declarations {}
set connections {}
dict for {name width} $widths {
  set port [get_lib_pins -quiet $design/$name]
  if {[llength $port] == 0} {
    error "$name of the pin table is no pin of $model"
  }
  set direction [expr {[get_property [lindex $port 0] direction] eq "output" ? "output" : "input"}]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
write_text $out/$mode.$corner.v [join [list "module readback_top ([join [dict keys $widths] {, }]);" \
  {*}$declarations "  $design u_block (" [join $connections ",\n"] "  );" endmodule ""] \n]
read_verilog $out/$mode.$corner.v
link_design readback_top

# written constraints for the top: a clock that the block defines inside
# becomes its source pin's clock, a reference register's arrival moves into
# the port delay, and what names the block's inside is left out
set text [string map [list "\\\n" ""] [read_text $written]]
set kept {}
set roots {}
set periods {}
set left_out 0
foreach line [split [string trim $text] \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  set objects [regexp -all -inline {\[get_(?:clocks|ports|pins|cells|lib_cells) \{[^\}]*\}\]} $line]
  set inside [lsearch -all -inline -regexp $objects {get_(pins|cells|lib_cells)}]
  set clocks [lmap object [lsearch -all -inline $objects {\[get_clocks*}] {lindex [regexp -inline {\{([^\}]*)\}} $object] 1}]
  if {[regexp {^set_clock_uncertainty .* (\w+)$} $line -> clock]} {
    lappend clocks $clock
  }
  if {$line eq "" || [string match #* $line] || [string match current_design* $line]} {
    continue
  } elseif {[regexp {^create_clock -name (\w+) -period ([0-9.]+) \[get_ports \{\w+\}\]$} $line -> clock period]} {
    dict set roots $clock $clock
    dict set periods $clock $period
    lappend kept $line
  } elseif {[regexp {^create_generated_clock -name (\w+) -source \S+ \S+ -master_clock \[get_clocks \{(\w+)\}\] (?:-combinational )?-divide_by (\d+) \[get_(pins|ports) \{(\w+)[^\}]*\}\]$} \
      $line -> clock master divide kind target]} {
    if {![dict exists $roots $master]} {
      error "$written: $clock follows $master, which is not yet defined"
    }
    dict set periods $clock [expr {[dict get $periods $master] * $divide}]
    if {$kind eq "ports"} {
      # the model has no arc from the clock pins to a forwarded clock, so
      # the forwarded clock starts at the block's pin
      dict set roots $clock $clock
      lappend kept "create_clock -name $clock -period [dict get $periods $clock] \[get_pins u_block/$target\]"
    } else {
      dict set roots $clock [dict get $roots $master]
      incr left_out
    }
  } elseif {[regexp {^set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\w+)\}\] (-max|-min) -add_delay (?:-reference_pin \[get_pins \{([^\}]+)\}\] )?(\[get_ports \{[^\}]+\}\])$} \
      $line -> direction delay clock side reference ports]} {
    # the flat figures count from the register that the sign-off named at
    # this corner, at FF not the written file's, and so does the model;
    # that register's edge leads an input and trails an output
    if {$reference ne ""} {
      if {![dict exists $references $clock]} {
        error "$flat gives no reference arrival for $clock"
      }
      set arrival [lindex [dict get $references $clock] 1]
      set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    }
    set root [dict get $roots $clock]
    if {$root ne $clock && [dict get $periods $clock] != [dict get $periods $root]} {
      error "$written: $clock and its source clock $root differ in period"
    }
    lappend kept [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s -add_delay %s" $direction $delay $root $side $ports]
  } elseif {[regexp {^(set_clock_uncertainty|set_propagated_clock|set_max_delay|set_false_path|set_case_analysis|set_disable_timing|set_timing_derate|set_load|set_driving_cell) } $line]} {
    set inner_clock 0
    foreach clock $clocks {
      if {![dict exists $roots $clock]} {
        error "$written: $clock is not defined ahead of '$line'"
      }
      if {[dict get $roots $clock] ne $clock} {
        set inner_clock 1
      }
    }
    if {[llength $inside] == 0 && !$inner_clock} {
      lappend kept $line
    } else {
      incr left_out
    }
  } else {
    error "$written: unread line '$line'"
  }
}
write_text $out/$mode.$corner.sdc "[join $kept \n]\n"
read_sdc $out/$mode.$corner.sdc

# worst slack and timed ports of each interface
proc worst {direction ports side} {
  set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count [llength $ports] \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no [expr {$side eq "max" ? "setup" : "hold"}] path $direction [get_full_name [lindex $ports 0]] and the others"
  }
  set timed [lsort -unique [lmap path $paths {get_full_name [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]}]]
  return [list [get_property [lindex $paths 0] slack] [llength $timed]]
}

set lines [list "written lines kept [llength $kept] left out $left_out"]
dict for {clock reference} $references {
  lappend lines "reference $clock [lindex $reference 0] [lindex $reference 1]"
}
set interfaces {
  sample_input from {in_data* in_valid}
  dac_output to {out_data* out_valid}
  observation from {obs_data* obs_valid}
  bus_inputs from {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
  bus_outputs to {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}
  scan_in from {scan_in*}
  scan_out to {scan_out*}
}
foreach {name direction patterns} $interfaces {
  # scan_en gates scan_out to 0 in operation
  if {$name eq "scan_out" && $mode ne "scan_shift"} continue
  set ports [get_ports $patterns]
  foreach {check side} {setup max hold min} {
    lassign [worst $direction $ports $side] slack timed
    lappend lines [format "%s %s %.1f ports %d of %d" $check $name $slack $timed [llength $ports]]
  }
}
write_text $out/$mode.$corner.txt "[join $lines \n]\n"
