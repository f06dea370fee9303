# hand-off views of the final layout: the abstract, and a timing model for
# one corner and mode a session, because with both corners loaded the fast
# view takes the slow corner's latencies on the generated clocks
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set session_corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
source flow/one_corner.tcl
read_db $::env(BUILD_DIR)/final/$design.odb

if {$session_corner eq "ss" && $mode eq "func_f1"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# the model would count the clock pins' driving cell into every arc, which
# the transceiver's own tree replaces
set_drive 0 [get_ports {clk_f1 clk_f2 orx_clk}]
read_spef -corner $session_corner $::env(BUILD_DIR)/final/$design.spef
write_timing_model -scene $session_corner -library_name ${design}_${mode}_$session_corner -cell_name $design \
  $out/${design}_${mode}_$session_corner.lib
