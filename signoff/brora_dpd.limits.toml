kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 2.0

# divided and forwarded register clock, half the selected core clock
[[timing.clock]]
name = ["*aclk"]
modes = ["func_f1"]
period_ns = 1.80844
uncertainty_ns = [0.010, 0.05425]

[[timing.clock]]
name = ["*aclk"]
modes = ["func_f2"]
period_ns = 2.32514
uncertainty_ns = [0.010, 0.06975]

# selected core clock and its source pin
[[timing.clock]]
name = ["core_clk", "clk_f1"]
modes = ["func_f1"]
period_ns = 0.90422
uncertainty_ns = [0.010, 0.02712]

[[timing.clock]]
name = ["core_clk", "clk_f2"]
modes = ["func_f2"]
period_ns = 1.16257
uncertainty_ns = [0.010, 0.03487]

# unselected source pin, still clocking its side of the mux
[[timing.clock]]
name = ["clk_f1"]
modes = ["func_f2"]
period_ns = 0.90422
uncertainty_ns = [0.010, 0.02712]

[[timing.clock]]
name = ["clk_f2"]
modes = ["func_f1"]
period_ns = 1.16257
uncertainty_ns = [0.010, 0.03487]

# feedback receiver
[[timing.clock]]
name = ["orx_clk"]
modes = ["func_f1", "func_f2"]
period_ns = 4.06901
uncertainty_ns = [0.010, 0.12207]

# scan shift from the clk_f2 pin at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# sample input and DAC output, 40% of the selected period
[[timing.port]]
name = ["in_*"]
modes = ["func_f1", "func_f2"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["out_*"]
modes = ["func_f1", "func_f2"]
output_pct = [0, 40]
load_ff = 5

# observation input after orx_clk
[[timing.port]]
name = ["obs_*"]
modes = ["func_f1", "func_f2"]
input_ns = [0.0, 1.830]
driver = "BUFx4_ASAP7_75t_R"

# register bus, 50% of the aclk period each way
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func_f1", "func_f2"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func_f1", "func_f2"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["clk_f1", "clk_f2", "orx_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["axi_aclk"]
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# stream throughput, without stalls
[[goal]]
figure = "bench_samples_per_cycle"
min = 8

# input pin to output pin, in core cycles, over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# update length against 6,000 + 96,000 / lanes (18,000 at 8 lanes)
[[goal]]
figure = "update_cycles_over_budget"
value = "bench_max_update_cycles - (6000 + 96000 / bench_lag_lanes)"
max = 0

# outline at the 53% starting utilization of the frozen netlist, twice as
# wide as tall (309.48 x 154.74 um die)
[[goal]]
figure = "die_area_um2"
max = 47889
