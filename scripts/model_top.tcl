# the block's timing model in a top of its own, as the transceiver top
# uses it: the model correction and the read-back both time the block so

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

# reference arrivals of the flat design, from its figures at a mode and corner
proc flat_references {flat} {
  if {![file exists $flat]} {
    error "$flat is missing"
  }
  set references {}
  foreach line [split [string trim [read_text $flat]] \n] {
    if {[regexp {^reference (\S+) (\S+) (-?[0-9.]+)$} $line -> clock pin arrival]} {
      dict set references $clock [list $pin $arrival]
    } elseif {![regexp {^(mean|pin|setup|hold|forwarded) \S+ -?[0-9.]+$} $line] && ![string match "port *" $line] && ![string match "forwarded *" $line]} {
      error "$flat: unread line '$line'"
    }
  }
  if {[dict size $references] == 0} {
    error "$flat names no reference register"
  }
  return $references
}

# top netlist: every signal pin of the pin table on a top port of its name,
# the block as instance u_block
proc model_top_netlist {design pin_table model verilog} {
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
  write_text $verilog [join [list "module block_top ([join [dict keys $widths] {, }]);" \
    {*}$declarations "  $design u_block (" [join $connections ",\n"] "  );" endmodule ""] \n]
  read_verilog $verilog
  link_design block_top
}

# the written constraints as a top uses them: a clock that the block defines
# inside becomes its source pin's clock, a reference register's arrival
# moves into the port delay, the forwarded clock is generated at the
# block's pin from its source pin, through the model's arc, and what names
# the block's inside is left out. The model carries the block's own
# variation, its macros' check derate included, so the top's cell and check
# derates stop at the instance. Every port delay
# moves by offset (the read-back's second set of top conditions). Returns
# the kept and the left-out line counts.
proc model_top_constraints {written references sdc {offset 0.0}} {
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
        set source [dict get $roots $master]
        set ratio [expr {round([dict get $periods $clock] / [dict get $periods $source])}]
        if {abs($ratio * [dict get $periods $source] - [dict get $periods $clock]) > 0.01} {
          error "$written: $clock is no whole multiple of $source"
        }
        set division [expr {$ratio == 1 ? "-combinational" : "-divide_by $ratio"}]
        dict set roots $clock $clock
        lappend kept "create_generated_clock -name $clock -source \[get_ports {$source}\] -master_clock \[get_clocks {$source}\] $division \[get_pins u_block/$target\]"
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
          error "the flat figures give no reference arrival for $clock"
        }
        set arrival [lindex [dict get $references $clock] 1]
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
      }
      set root [dict get $roots $clock]
      if {$root ne $clock && [dict get $periods $clock] != [dict get $periods $root]} {
        error "$written: $clock and its source clock $root differ in period"
      }
      lappend kept [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s -add_delay %s" $direction [expr {$delay + $offset}] $root $side $ports]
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
  lappend kept "set_timing_derate -cell_delay -early 1.0 \[get_cells u_block\]" \
    "set_timing_derate -cell_delay -late 1.0 \[get_cells u_block\]" \
    "set_timing_derate -cell_check -early 1.0 \[get_cells u_block\]" \
    "set_timing_derate -cell_check -late 1.0 \[get_cells u_block\]"
  write_text $sdc "[join $kept \n]\n"
  return [list [llength $kept] $left_out]
}
