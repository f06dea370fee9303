# hand-off views of the final layout: the abstract, and a timing model for
# one corner and mode a session, because with several corners loaded the fast
# view takes the slow corner's latency behind the aclk divider
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

if {$corner eq "ff"} {
  source flow/fast_corner.tcl
} else {
  source flow/platform.tcl
}
read_db $::env(BUILD_DIR)/final/$design.odb

if {$corner eq "ss" && $mode eq "func_f1"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# the model would count the clock pins' driving cell into every arc, which
# the transceiver's own tree replaces
set_drive 0 [get_ports {clk_f1 clk_f2 orx_clk}]
read_spef -corner $corner $::env(BUILD_DIR)/final/$design.spef
write_timing_model -scene $corner -library_name ${design}_${mode}_$corner -cell_name $design \
  $out/${design}_${mode}_$corner.lib
