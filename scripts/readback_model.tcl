set design $::env(DESIGN)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set conditions $::env(READBACK_CONDITIONS)
if {$conditions ni {written other}} {
  error "unknown top conditions $conditions"
}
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

source scripts/model_top.tcl
source scripts/port_slacks.tcl
set references [flat_references $flat]

# the model and the kit buffers that drive the inputs
suppress_msg 1212
read_liberty $::env(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_[dict get {ss SS ff FF} $corner]_nldm_220122.lib.gz
read_liberty $model

# the written constraints' drivers, loads and port delays, or the second
# set of top conditions
set session $mode.$corner[expr {$conditions eq "other" ? ".other" : ""}]
model_top_netlist $design $pin_table $model $out/$session.v
set offset [expr {$conditions eq "other" ? $other_delay_offset : 0.0}]
lassign [model_top_constraints $written $references $out/$session.sdc $offset] kept left_out
read_sdc $out/$session.sdc
if {$conditions eq "other"} {
  other_conditions

  # a top that derates every timing check of its own by 10%
  set_timing_derate -cell_check -early 1.10
  set_timing_derate -cell_check -late 1.10
}

# worst slack and timed ports of each interface, then at each port
proc worst {direction ports side} {
  set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count [llength $ports] \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no [expr {$side eq "max" ? "setup" : "hold"}] path $direction [get_full_name [lindex $ports 0]] and the others"
  }
  set timed [lsort -unique [lmap path $paths {get_full_name [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]}]]
  return [list [get_property [lindex $paths 0] slack] [llength $timed]]
}

set lines [list "written lines kept $kept left out $left_out"]
dict for {clock reference} $references {
  lappend lines "reference $clock [lindex $reference 0] [lindex $reference 1]"
}
foreach {name direction patterns} $port_groups {
  if {![port_group_timed $name $mode]} continue
  set ports [get_ports $patterns]
  foreach check [port_group_checks $name] {
    lassign [worst $direction $ports [dict get {setup max hold min} $check]] slack timed
    lappend lines [format "%s %s %.1f ports %d of %d" $check $name $slack $timed [llength $ports]]
  }
}

# the forwarded clock at the block's pin, earliest and latest; a model
# without the forwarded clock's arcs gives it no arrival there, which the
# table counts as a failure
if {[catch {forwarded_lines [get_pins u_block/axi_aclk]} forwarded]} {
  lappend lines "forwarded missing"
} else {
  lappend lines {*}$forwarded
}
lappend lines {*}[port_slack_lines $mode]
write_text $out/$session.txt "[join $lines \n]\n"
