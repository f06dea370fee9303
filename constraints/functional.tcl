# shared by func_f1.sdc and func_f2.sdc, which set selected and other
# units: ps and fF, as the ASAP7 Liberty

source /opt/signoff/sdc.tcl

set period(clk_f1) 904.22
set period(clk_f2) 1162.57
set period(orx_clk) 4069.01
set core_period $period($selected)
set aclk_period [expr {2.0 * $core_period}]

# clock roots, leaf pins of the clock controller's kit cells
source constraints/clock_pins.tcl

# source pins
create_clock -name clk_f1 -period $period(clk_f1) [get_ports clk_f1]
create_clock -name clk_f2 -period $period(clk_f2) [get_ports clk_f2]
set_clock_uncertainty -setup [expr {0.03 * $period(clk_f1)}] [get_clocks clk_f1]
set_clock_uncertainty -setup [expr {0.03 * $period(clk_f2)}] [get_clocks clk_f2]
set_clock_uncertainty -hold 10 [get_clocks {clk_f1 clk_f2}]

# the mux passes the selected pin only: the other source's gate is held
# closed, so that source still clocks its own side of the mux and nothing else
set_case_analysis 0 [get_pins $gate_enable($other)]

# core clock behind the mux
create_generated_clock -name core_clk -source [get_ports $selected] -master_clock $selected -combinational [get_pins $core_root]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# register clock after the divider and its test mux
create_generated_clock -name aclk -source [get_pins $core_root] -master_clock core_clk -divide_by 2 [get_pins $aclk_root]
set_clock_uncertainty -setup [expr {0.03 * $aclk_period}] [get_clocks aclk]
set_clock_uncertainty -hold 10 [get_clocks aclk]

# forwarded register clock; the bus master runs on it
create_generated_clock -name axi_aclk -source [get_pins $aclk_root] -master_clock aclk -combinational [get_ports axi_aclk]
set_clock_uncertainty -setup [expr {0.03 * $aclk_period}] [get_clocks axi_aclk]
set_clock_uncertainty -hold 10 [get_clocks axi_aclk]

# feedback receiver
create_clock -name orx_clk -period $period(orx_clk) [get_ports orx_clk]
set_clock_uncertainty -setup [expr {0.03 * $period(orx_clk)}] [get_clocks orx_clk]
set_clock_uncertainty -hold 10 [get_clocks orx_clk]

# operation holds the test inputs low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the test muxes' clk_f2 inputs are closed by test_mode; their arcs are
# disabled as well, because the clock network search ignores case analysis and
# would report the roots behind them as clocked by two clocks
foreach mux $test_muxes {
  set_disable_timing -from A1 -to Y [get_cells $mux]
}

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

# sample input and DAC output, 40% of the selected period from the mean
# arrival at the port registers
set stream_budget [expr {0.40 * $core_period}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $stream_budget [get_ports {in_data* in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_data* in_valid}]
set_output_delay {*}$core_outside -max $stream_budget [get_ports {out_data* out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_data* out_valid}]

# observation input, 1830 ps after orx_clk
set orx_outside [at_mean_arrival orx_clk]
set_input_delay {*}$orx_outside -max 1830 [get_ports {obs_data* obs_valid}]
set_input_delay {*}$orx_outside -min 0 [get_ports {obs_data* obs_valid}]

# register bus against the forwarded clock, 50% of its period each way
set bus_budget [expr {0.50 * $aclk_period}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay -clock axi_aclk -max $bus_budget $bus_inputs
set_input_delay -clock axi_aclk -min 0 $bus_inputs
set_output_delay -clock axi_aclk -max $bus_budget $bus_outputs
set_output_delay -clock axi_aclk -min 0 $bus_outputs

# resets and scan ports, 40% of the core period
set other_inputs [get_ports {rst_core_n rst_axi_n rst_orx_n scan_in*}]
set_input_delay {*}$core_outside -max $stream_budget $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max $stream_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# scan stitching: the layout puts a lockup latch wherever a chain changes
# clock root, and its output drives only the scan input of the next flop.
# With scan_en held low every scan flop selects its data input, so these
# hops carry nothing in operation, but the kit's timing arcs for SI ignore
# the select and time them between unrelated roots: each hop is bounded
# like the other crossings, one core period, with no hold check
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_max_delay -ignore_clock_latency $core_period -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs
}

# crossings

# the reset pins are asynchronous and enter synchronizers in every domain:
# bound the path to the first stage, and check no hold on it
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_axi_n rst_orx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_orx_n}]

# orx_clk and core_clk are asynchronous: the request, acknowledge and held
# status bits cross through synchronizers, so each path only needs a bound
set_max_delay -ignore_clock_latency $core_period -from [get_clocks orx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks orx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks orx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks orx_clk]

# the clock select leaves core_clk for the synchronizers of both pin domains
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks {clk_f1 clk_f2}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {clk_f1 clk_f2}]

# the mux interlock: each source's enable is synchronized into the other
# source's domain, and the 9:7 pair has edges 129 ps apart
set_max_delay -ignore_clock_latency $period(clk_f1) -from [get_clocks clk_f1] -to [get_clocks clk_f2]
set_false_path -hold -from [get_clocks clk_f1] -to [get_clocks clk_f2]
set_max_delay -ignore_clock_latency $period(clk_f1) -from [get_clocks clk_f2] -to [get_clocks clk_f1]
set_false_path -hold -from [get_clocks clk_f2] -to [get_clocks clk_f1]
