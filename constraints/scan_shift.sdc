# units: ps and fF, as the ASAP7 Liberty

source /opt/signoff/sdc.tcl

set shift_period 10000.0

source constraints/clock_pins.tcl

# test mode: every root takes clk_f2 through its test mux, the clk_f2 gate is
# held open by its test input and the clk_f1 gate closed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the test muxes' functional inputs are closed by test_mode; their arcs are
# disabled as well, because the clock network search ignores case analysis
foreach mux $test_muxes {
  set_disable_timing -from B1 -to Y [get_cells $mux]
}

# the shift clock and its roots
create_clock -name clk_f2 -period $shift_period [get_ports clk_f2]

# clk_f1 reaches only its own clock gate, which test mode holds closed
create_clock -name clk_f1 -period $shift_period [get_ports clk_f1]
create_generated_clock -name core_clk -source [get_ports clk_f2] -master_clock clk_f2 -combinational [get_pins $core_root]
create_generated_clock -name aclk -source [get_ports clk_f2] -master_clock clk_f2 -combinational [get_pins $aclk_root]
create_generated_clock -name orx_clk -source [get_ports clk_f2] -master_clock clk_f2 -combinational [get_pins $orx_root]
create_generated_clock -name axi_aclk -source [get_pins $aclk_root] -master_clock aclk -combinational [get_ports axi_aclk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# derates: 5% on cells and nets, 10% on the macros with typical views only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# the macros' setup and hold requirements grow by the same 10%. Both
# directions take 1.10, because -late scales the setup check and -early the
# hold check, and only a larger requirement is pessimistic
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# drivers and loads
set clock_inputs [get_ports {clk_f1 clk_f2 orx_clk}]
set bus_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set data_inputs [concat [get_ports {in_data* in_valid obs_data* obs_valid rst_core_n rst_axi_n rst_orx_n test_mode scan_en scan_in*}] $bus_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [get_ports {out_data* out_valid scan_out*}]
set_load 10 [get_ports {s_axi_* irq axi_aclk}]

# every port at 40% of the shift period from the mean arrival of the
# registers that it meets: the register bus at the aclk registers, the
# observation input at the orx_clk registers, the rest at core_clk
set shift_budget [expr {0.40 * $shift_period}]
set core_outside [at_mean_arrival core_clk]
set aclk_outside [at_mean_arrival aclk]
set orx_outside [at_mean_arrival orx_clk]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set core_inputs [get_ports {in_data* in_valid scan_in*}]
set core_outputs [get_ports {out_data* out_valid scan_out*}]
set obs_inputs [get_ports {obs_data* obs_valid}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$aclk_outside -max $shift_budget $bus_inputs
set_input_delay {*}$aclk_outside -min 0 $bus_inputs
set_output_delay {*}$aclk_outside -max $shift_budget $bus_outputs
set_output_delay {*}$aclk_outside -min 0 $bus_outputs
set_input_delay {*}$orx_outside -max $shift_budget $obs_inputs
set_input_delay {*}$orx_outside -min 0 $obs_inputs

# the reset pins are asynchronous and held released through shift; they
# enter synchronizers in every domain, so the path to the first stage is
# bounded by one shift period as in operation, with no hold or removal check
set reset_inputs [get_ports {rst_core_n rst_axi_n rst_orx_n}]
set_input_delay {*}$core_outside -max $shift_budget $reset_inputs
set_input_delay {*}$core_outside -min 0 $reset_inputs
set_max_delay -ignore_clock_latency $shift_period -from $reset_inputs
set_false_path -hold -from $reset_inputs
