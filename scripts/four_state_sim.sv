`timescale 1ns/1fs

module four_state_tb;

  localparam real F1_PERIOD = 0.90422;
  localparam real F2_PERIOD = 1.16257;
  localparam real ORX_PERIOD = 4.06901;

  // the reset pins are high for a while first, so that they are asserted
  // into a running, unknown state, and all three are held for the longest
  // minimum reset length
  localparam real BEFORE_RESET = 5.0;
  localparam real RESET_LENGTH = 100.0;

  // the mux returns to F1 under reset. After the release the slowest
  // synchronizer is that of orx_clk (four stages, 16.3 ns), the bus slave
  // leaves reset within 8 axi_aclk cycles (14.5 ns) and the stream within 8
  // core cycles, so 40 ns leaves more than a factor of two
  localparam real SETTLE = 40.0;
  localparam int WINDOW_CYCLES = 80;

  localparam int CONTROLS = 11;
  localparam int DATA_BUSES = 2;

  // the aclk divider has no reset, because it runs through every reset so
  // that the bus master keeps its clock; its input is held at the value given
  // by +divider_init until the core clock runs, in place of its unknown
  // power-up value, and the script runs both values
  localparam real DIVIDER_HOLD = 50.0;

  logic clk_f1 = 1'b0;
  logic clk_f2 = 1'b0;
  logic orx_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic rst_orx_n = 1'b1;

  wire [127:0] out_data;
  wire         out_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  wire         irq;
  wire         axi_aclk;
  wire [7:0]   scan_out;

  always #(F1_PERIOD / 2) clk_f1 = ~clk_f1;
  always #(F2_PERIOD / 2) clk_f2 = ~clk_f2;

  // orx_clk is asynchronous, so it starts at an unrelated offset
  initial begin
    #0.3;
    forever #(ORX_PERIOD / 2) orx_clk = ~orx_clk;
  end

  brora_dpd dut (
    .clk_f1        (clk_f1),
    .clk_f2        (clk_f2),
    .orx_clk       (orx_clk),
    .in_data       (128'b0),
    .in_valid      (1'b0),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .obs_data      (48'b0),
    .obs_valid     (1'b0),
    .s_axi_awaddr  (12'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .axi_aclk      (axi_aclk),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_orx_n     (rst_orx_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // control outputs; scan_out is held low in operation
  function automatic string control_name(int index);
    case (index)
      0: return "out_valid";
      1: return "s_axi_awready";
      2: return "s_axi_wready";
      3: return "s_axi_bvalid";
      4: return "s_axi_bresp";
      5: return "s_axi_arready";
      6: return "s_axi_rvalid";
      7: return "s_axi_rresp";
      8: return "irq";
      9: return "axi_aclk";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [7:0] control_value(int index);
    case (index)
      0: return {7'b0, out_valid};
      1: return {7'b0, s_axi_awready};
      2: return {7'b0, s_axi_wready};
      3: return {7'b0, s_axi_bvalid};
      4: return {6'b0, s_axi_bresp};
      5: return {7'b0, s_axi_arready};
      6: return {7'b0, s_axi_rvalid};
      7: return {6'b0, s_axi_rresp};
      8: return {7'b0, irq};
      9: return {7'b0, axi_aclk};
      default: return scan_out;
    endcase
  endfunction

  // data buses, reported but allowed to be unknown while their valid is low
  function automatic string data_name(int index);
    return (index == 0) ? "out_data" : "s_axi_rdata";
  endfunction

  function automatic logic data_unknown(int index);
    return (index == 0) ? $isunknown(out_data) : $isunknown(s_axi_rdata);
  endfunction

  function automatic logic data_valid(int index);
    return (index == 0) ? out_valid : s_axi_rvalid;
  endfunction

  real release_time;
  real window_start;
  real window_end;
  logic released = 1'b0;
  logic checking = 1'b0;
  int samples = 0;
  int unknown_count [CONTROLS];
  real first_unknown [CONTROLS];
  real last_unknown [CONTROLS];
  int data_unknown_count [DATA_BUSES];
  int data_unknown_valid [DATA_BUSES];

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1.0;
      last_unknown[index] = -1.0;
    end
    for (int index = 0; index < DATA_BUSES; index++) begin
      data_unknown_count[index] = 0;
      data_unknown_valid[index] = 0;
    end
  end

  // sample at every clock edge and at every output change. Icarus takes
  // $isunknown of a function result as unknown, so the value goes through a
  // variable
  logic [7:0] value;

  always @(clk_f1 or clk_f2 or orx_clk or axi_aclk or out_valid or s_axi_awready or s_axi_wready
           or s_axi_bresp or s_axi_bvalid or s_axi_arready or s_axi_rresp or s_axi_rvalid or irq
           or scan_out or out_data or s_axi_rdata) begin
    if (released) begin
      for (int index = 0; index < CONTROLS; index++) begin
        value = control_value(index);
        if ($isunknown(value)) begin
          last_unknown[index] = $realtime;
          if (checking) begin
            if (unknown_count[index] == 0) begin
              first_unknown[index] = $realtime;
            end
            unknown_count[index]++;
          end
        end
      end
    end
    if (checking) begin
      samples++;
      for (int index = 0; index < DATA_BUSES; index++) begin
        if (data_unknown(index)) begin
          data_unknown_count[index]++;
          if (data_valid(index) === 1'b1) begin
            data_unknown_valid[index]++;
          end
        end
      end
    end
  end

  // axi_aclk in the window: rises from a known low and the shortest phase
  int aclk_rises = 0;
  logic aclk_previous = 1'bx;
  real aclk_last_edge = -1.0;
  real aclk_shortest = 1.0e9;

  always @(axi_aclk) begin
    if (checking) begin
      if ($isunknown(axi_aclk) || $isunknown(aclk_previous)) begin
        aclk_last_edge = -1.0;
      end else begin
        if (axi_aclk === 1'b1 && aclk_previous === 1'b0) begin
          aclk_rises++;
        end
        if (aclk_last_edge >= 0.0 && $realtime - aclk_last_edge < aclk_shortest) begin
          aclk_shortest = $realtime - aclk_last_edge;
        end
        aclk_last_edge = $realtime;
      end
    end
    aclk_previous = axi_aclk;
  end

  int failures = 0;
  int divider_init = -1;

  initial begin
    if (!$value$plusargs("divider_init=%d", divider_init) || divider_init < 0 || divider_init > 1) begin
      $display("FOUR STATE FAIL: +divider_init=0 or 1 is missing");
      $finish;
    end
`ifdef FOUR_STATE_HIERARCHICAL
    force dut.u_clock.aclk_div_reg.D = divider_init[0];
    #(DIVIDER_HOLD);
    release dut.u_clock.aclk_div_reg.D;
`else
    force dut.\u_clock/aclk_div_reg .D = divider_init[0];
    #(DIVIDER_HOLD);
    release dut.\u_clock/aclk_div_reg .D;
`endif
  end

  initial begin
    #(BEFORE_RESET);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_orx_n = 1'b0;

    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_orx_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;

    #(SETTLE);
    window_start = $realtime;
    checking = 1'b1;

    #(WINDOW_CYCLES * F1_PERIOD);
    checking = 1'b0;
    window_end = $realtime;

    $display("aclk divider input held at %0d until %0.1f ns", divider_init, DIVIDER_HOLD);
    $display("resets asserted together at %0.3f ns for %0.1f ns, released at %0.3f ns", BEFORE_RESET, RESET_LENGTH,
             release_time);
    $display("window %0.3f to %0.3f ns (%0d F1 core cycles), %0d samples", window_start, window_end, WINDOW_CYCLES,
             samples);

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 0) begin
        failures++;
        $display("%-14s FAIL  unknown first at %0.3f ns, at %0d of %0d samples", control_name(index),
                 first_unknown[index], unknown_count[index], samples);
      end else if (last_unknown[index] < 0.0) begin
        $display("%-14s PASS  known at every sample from the release on", control_name(index));
      end else begin
        $display("%-14s PASS  known from %0.3f ns after the release", control_name(index),
                 last_unknown[index] - release_time);
      end
    end

    if (aclk_rises >= WINDOW_CYCLES / 2 - 1 && aclk_shortest >= F1_PERIOD / 2 - 0.001) begin
      $display("%-14s PASS  %0d rises in the window, shortest phase %0.3f ns", "axi_aclk edges", aclk_rises,
               aclk_shortest);
    end else begin
      failures++;
      if (aclk_rises == 0) begin
        $display("%-14s FAIL  no clean rise in the window", "axi_aclk edges");
      end else begin
        $display("%-14s FAIL  %0d rises in the window, shortest phase %0.3f ns", "axi_aclk edges", aclk_rises,
                 aclk_shortest);
      end
    end

    for (int index = 0; index < DATA_BUSES; index++) begin
      if (data_unknown_valid[index] > 0) begin
        failures++;
        $display("%-14s FAIL  unknown at %0d samples while its valid is high", data_name(index),
                 data_unknown_valid[index]);
      end else begin
        $display("%-14s INFO  data bus, allowed unknown while its valid is low: unknown at %0d of %0d samples",
                 data_name(index), data_unknown_count[index], samples);
      end
    end

    if (failures > 0) begin
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
