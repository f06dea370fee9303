# clock insertion delay, the difference between the modes, and skew per
# domain against the specification's limits; without CHECK_CLOCKS_MODE the
# script runs itself once for each mode and corner and judges. The insertion
# limits hold in operation; in scan shift every root takes clk_f2 through its
# test mux, and only the skew limits apply.

set limits {
  core_clk_insertion_ps 350
  mode_difference_ps 20
  aclk_insertion_ps 420
  core_clk_skew_ps 80
  aclk_skew_ps 80
  orx_clk_skew_ps 80
}
set modes {func_f1 clk_f1 func_f2 clk_f2 scan_shift clk_f2}
set corners {ss SS ff FF}

if {![info exists ::env(CHECK_CLOCKS_MODE)]} {
  set failures 0
  set figures {}
  foreach {mode source} $modes {
    foreach {corner kit_corner} $corners {
      set log $::env(CHECK_CLOCKS_DIR)/$mode.$corner.log
      set status [catch {
        exec env CHECK_CLOCKS_MODE=$mode CHECK_CLOCKS_CORNER=$corner \
          openroad -no_init -no_splash -threads 2 -exit [info script] >$log 2>@1
      } message]
      set file [open $log]
      set text [read $file]
      close $file
      if {$status != 0} {
        puts "FAIL $mode $corner: the measurement stopped ($log)"
        foreach line [regexp -all -inline -line {^(?:ERROR|Error).*$} $text] {
          puts "  $line"
        }
        incr failures
        continue
      }
      foreach {line key value} [regexp -all -inline -line {^FIGURE (\S+) (-?[0-9.]+)$} $text] {
        dict set figures $mode $corner $key $value
      }
      foreach line [regexp -all -inline -line {^INFO .*$} $text] {
        puts "$mode $corner [string range $line 5 end]"
      }
    }
  }

  # each figure against its limit
  set checks {
    core_clk_insertion_ps core_clk_max_ps
    aclk_insertion_ps aclk_max_ps
    core_clk_skew_ps core_clk_skew_ps
    aclk_skew_ps aclk_skew_ps
    orx_clk_skew_ps orx_clk_skew_ps
  }
  foreach {mode source} $modes {
    foreach {corner kit_corner} $corners {
      foreach {limit key} $checks {
        if {$mode eq "scan_shift" && [string match *insertion* $limit]} continue
        if {![dict exists $figures $mode $corner $key]} {
          puts "FAIL $mode $corner $key: not measured"
          incr failures
          continue
        }
        set value [dict get $figures $mode $corner $key]
        set verdict [expr {$value <= [dict get $limits $limit] ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
          incr failures
        }
        puts [format "%-4s %-7s %-2s %-22s %7.1f ps  limit %4d ps" $verdict $mode $corner $key $value [dict get $limits $limit]]
      }
    }
  }
  foreach {corner kit_corner} $corners {
    if {![dict exists $figures func_f1 $corner core_clk_mean_ps] || ![dict exists $figures func_f2 $corner core_clk_mean_ps]} {
      puts "FAIL both $corner core_clk mean insertion: not measured in both modes"
      incr failures
      continue
    }
    set difference [expr {abs([dict get $figures func_f1 $corner core_clk_mean_ps] - [dict get $figures func_f2 $corner core_clk_mean_ps])}]
    set limit [dict get $limits mode_difference_ps]
    set verdict [expr {$difference <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-4s %-7s %-2s %-22s %7.1f ps  limit %4d ps" $verdict both $corner mode_difference $difference $limit]
  }
  if {$failures > 0} {
    puts "check_clocks: $failures failures"
    exit 1
  }
  puts "check_clocks: pass"
  exit 0
}

# one mode at one corner
set mode $::env(CHECK_CLOCKS_MODE)
set corner $::env(CHECK_CLOCKS_CORNER)
set kit_corner [dict get $corners $corner]
set lib_dir $::env(KIT_LIB_DIR)
proc fail {message} {
  puts "ERROR $message"
  exit 1
}

read_db $::env(CHECK_CLOCKS_DB)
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

# the tree is built, so the constraints give propagated clocks and port
# budgets from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_CLOCKS_SPEF)] && $::env(CHECK_CLOCKS_SPEF) ne ""} {
  read_spef $::env(CHECK_CLOCKS_SPEF)
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}
source constraints/clock_pins.tcl
set block [ord::get_db_block]

# a test input held high makes opensta drop the kit gate's only rising arc,
# so in shift it is held low with the enable free, as the gate times when open
if {$mode eq "scan_shift"} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate [$inst getName]
    set test_input [get_pins $gate/SE]
    if {[sta::pin_sim_logic_value $test_input] ne "1"} continue
    set_case_analysis 0 $test_input
    set enable [sta::pin_sim_logic_value [get_pins $gate/ENA]]
    if {$enable ne "X"} {
      fail "$gate: enable held at $enable in shift, so the gate has no rising arc to time"
    }
    puts "INFO clock gate $gate timed open, test input held low and enable free"
  }
}

# a root that drives its registers directly has no tree to measure
set root_inst [$block findInst [file dirname $core_root]]
set root_net [[$root_inst findITerm [file tail $core_root]] getNet]
set direct 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
    incr direct
  }
}
if {$direct > 32} {
  fail "$direct registers sit on the core_clk root net: no clock tree"
}

# the aclk divider sits on a shallow tap of the core_clk tree by design, so
# that aclk arrives with core_clk: it is reported alone and left out of the
# core_clk figures
set net [[[$block findInst [file dirname $aclk_root]] findITerm B1] getNet]
set divider NULL
while {$divider eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    fail "no register drives the aclk root's functional input"
  }
  if {[[$driver getMaster] isSequential]} {
    set divider $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
set divider_name [$divider getName]

# every register takes a clock: one cut off the tree would otherwise drop
# out of the figures unseen
set clocked {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corner_times} $pins {
    dict set clocked [sta::get_full_name $pin] 1
  }
}
set macros [::clock_arrival::macros]
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {![[$pin instance] is_leaf]} continue
  set name [sta::get_full_name $pin]
  set cell [[[$pin instance] liberty_cell] name]
  if {$cell in $macros || [string match ICG* $cell] || [dict exists $clocked $name]} continue
  lappend unclocked $name
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] registers take no clock, first [lrange $unclocked 0 4]"
}

# latency of every register's active edge, midway between early and late
# arrival, as sign-off counts it for the port budgets
foreach clock {core_clk aclk orx_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "$mode defines no clock $clock"
  }
  if {![[get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set latencies {}
  set named {}
  dict for {pin corner_times} $pins {
    if {[sta::get_full_name [$pin instance]] eq $divider_name} {
      puts [format "INFO %-8s divider %s at %.1f ps" $clock [sta::get_full_name $pin] [sta::time_sta_ui [lindex $corner_times 1]]]
      set pins [dict remove $pins $pin]
      continue
    }
    if {[dict size $corner_times] != 1} {
      fail "$clock at [sta::get_full_name $pin]: expected one corner, found [dict keys $corner_times]"
    }
    lappend latencies [sta::time_sta_ui [lindex $corner_times 1]]
    lappend named [list [lindex $latencies end] [sta::get_full_name $pin]]
  }
  if {[llength $latencies] == 0} {
    fail "no register found on $clock"
  }

  # the macros' clock pins count toward insertion and skew as well
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1 || ![sta::is_clock $pin]} continue
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $arrival $clock]} {
        lappend latencies [sta::time_sta_ui [lindex [dict get $arrival $clock] 1]]
        lappend named [list [lindex $latencies end] [sta::get_full_name $pin]]
      }
    }
  }
  set sorted [lsort -real $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "FIGURE %s_sinks %d" $clock [llength $latencies]]
  puts [format "FIGURE %s_min_ps %.2f" $clock [lindex $sorted 0]]
  puts [format "FIGURE %s_max_ps %.2f" $clock [lindex $sorted end]]
  puts [format "FIGURE %s_mean_ps %.2f" $clock $mean]
  puts [format "FIGURE %s_skew_ps %.2f" $clock [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  puts [format "INFO %-8s %5d registers and macro pins, insertion %6.1f to %6.1f ps, mean %6.1f ps" $clock [llength $latencies] \
    [lindex $sorted 0] [lindex $sorted end] $mean]
  set by_arrival [lsort -real -index 0 $named]
  puts [format "INFO %-8s earliest %s, latest %s" $clock [lindex $by_arrival 0 1] [lindex $by_arrival end 1]]

  # clock pin slew, and each macro's clock pin
  set slew 0.0
  dict for {pin corner_times} $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "INFO %-8s register clock pin slew at most %.1f ps" $clock $slew]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1 || ![sta::is_clock $pin]} continue
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $arrival $clock]} {
        puts [format "INFO %-8s macro clock pin %s at %.1f ps" $clock [sta::get_full_name $pin] \
          [sta::time_sta_ui [lindex [dict get $arrival $clock] 1]]]
      }
    }
  }
}
