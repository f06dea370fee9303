`timescale 1ps/1ps

module tb_axi_regs;
  import brora_pkg::*;

  localparam int CORE_HALF = 452;
  localparam int DRIVE = 100;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONFIG = 12'h004;
  localparam logic [11:0] A_COMMAND = 12'h008;
  localparam logic [11:0] A_START_DELAY = 12'h00C;
  localparam logic [11:0] A_STEP = 12'h010;
  localparam logic [11:0] A_STATUS = 12'h014;
  localparam logic [11:0] A_EVENTS = 12'h018;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] A_LAG = 12'h020;
  localparam logic [11:0] A_PEAK = 12'h024;
  localparam logic [11:0] A_UPDATE_CYCLES = 12'h028;
  localparam logic [11:0] A_ABORT_CAUSE = 12'h02C;
  localparam logic [11:0] A_REF_ADDR = 12'h030;
  localparam logic [11:0] A_REF_DATA0 = 12'h034;
  localparam logic [11:0] A_OBS_ADDR = 12'h044;
  localparam logic [11:0] A_OBS_DATA0 = 12'h048;
  localparam logic [11:0] A_OBS_DATA1 = 12'h04C;
  localparam logic [11:0] A_REVISION = 12'h050;

  // base 1, metal 0
  localparam logic [31:0] REVISION = 32'h0000_0200;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks: aclk from a divider on core_clk, as in the block
  logic core_clk = 1'b0;
  logic aclk_div = 1'b0;
  logic aclk;

  always #(CORE_HALF) core_clk = ~core_clk;
  always_ff @(posedge core_clk) aclk_div <= ~aclk_div;
  assign aclk = aclk_div;

  // resets through the block's synchronizers
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_core;
  logic rst_core_aclk;
  logic rst_axi;

  brora_reset_sync u_rst_core (.clk(core_clk), .rst_n(rst_core_n), .test_mode(1'b0), .rst(rst_core));
  brora_reset_sync u_rst_core_aclk (.clk(aclk), .rst_n(rst_core_n), .test_mode(1'b0), .rst(rst_core_aclk));
  brora_reset_sync u_rst_axi (.clk(aclk), .rst_n(rst_axi_n), .test_mode(1'b0), .rst(rst_axi));

  // bus
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = 4'hF;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic        irq;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        irq_pending;

  brora_axi_slave u_axi (
    .aclk (aclk), .rst_axi (rst_axi), .rst_core (rst_core_aclk),
    .s_axi_awaddr (awaddr), .s_axi_awvalid (awvalid), .s_axi_awready (awready),
    .s_axi_wdata (wdata), .s_axi_wstrb (wstrb), .s_axi_wvalid (wvalid), .s_axi_wready (wready),
    .s_axi_bresp (bresp), .s_axi_bvalid (bvalid), .s_axi_bready (bready),
    .s_axi_araddr (araddr), .s_axi_arvalid (arvalid), .s_axi_arready (arready),
    .s_axi_rdata (rdata), .s_axi_rresp (rresp), .s_axi_rvalid (rvalid), .s_axi_rready (rready),
    .irq (irq),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_err (reg_err), .reg_rdata (reg_rdata), .irq_pending (irq_pending)
  );

  // models of the units behind the register file
  logic                cfg_clk_sel;
  logic                cfg_auto_swap;
  logic [7:0]          cfg_start_delay;
  logic [STEP_W-1:0]   cfg_step;
  logic                cmd_start;
  logic                cmd_swap;
  logic                shadow_we;
  logic [1:0]          shadow_phase;
  logic [1:0]          shadow_field;
  logic [17:0]         shadow_data;
  logic                ref_rb_en;
  logic [10:0]         ref_rb_word;
  logic                ref_rb_valid = 1'b0;
  logic [127:0]        ref_rb_data = '0;
  logic                obs_rb_en;
  logic [8:0]          obs_rb_word;
  logic [47:0]         obs_rd_data = '0;
  logic                busy = 1'b0;
  stage_t              stage = STAGE_IDLE;
  logic [2:0]          result = 3'd0;
  logic                ev_done = 1'b0;
  logic                ev_aborted = 1'b0;
  logic                ev_swapped = 1'b0;
  logic                act_sel = 1'b0;
  coef_set_t           active_set;
  coef_set_t           shadow_set;
  fit_set_t            fit;

  brora_regs u_regs (
    .clk (core_clk), .rst (rst_core),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_err (reg_err), .reg_rdata (reg_rdata), .irq_pending (irq_pending),
    .cfg_clk_sel (cfg_clk_sel), .cfg_auto_swap (cfg_auto_swap), .cfg_start_delay (cfg_start_delay),
    .cfg_step (cfg_step), .cmd_start (cmd_start), .cmd_swap (cmd_swap),
    .shadow_we (shadow_we), .shadow_phase (shadow_phase), .shadow_field (shadow_field),
    .shadow_data (shadow_data),
    .ref_rb_en (ref_rb_en), .ref_rb_word (ref_rb_word), .ref_rb_valid (ref_rb_valid),
    .ref_rb_data (ref_rb_data),
    .obs_rb_en (obs_rb_en), .obs_rb_word (obs_rb_word), .obs_rd_data (obs_rd_data),
    .busy (busy), .stage (stage), .result (result),
    .ev_done (ev_done), .ev_aborted (ev_aborted), .ev_swapped (ev_swapped),
    .lag (10'd777), .peak (32'hCAFE0123), .update_cycles (16'd15332), .abort_cause (3'd5),
    .act_sel (act_sel), .active_set (active_set), .shadow_set (shadow_set), .fit (fit)
  );

  integer errors = 0;
  integer seed = 7;

  task automatic fail(input string what);
    $display("ERROR %0t %s", $time, what);
    errors = errors + 1;
  endtask

  function automatic logic [127:0] ref_word(input logic [10:0] index);
    return {4{21'h1A5A5A, index}} ^ 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
  endfunction

  function automatic logic [47:0] obs_word(input logic [8:0] index);
    return {3{7'h55, index}} ^ 48'h9876_5432_10FE;
  endfunction

  // active set with negative fields, fit constants
  initial begin
    coef_t coef;
    fit_t fitted;
    for (int p = 0; p < PHASES; p++) begin
      coef.gain = 18'h20000 + 18'(p);
      coef.delay = -16'sd300 - 16'(p);
      coef.offset = -18'sd5 * 18'(p + 1);
      active_set[p] = coef;
      fitted.alpha = 32'h8000_0000 + 32'(p);
      fitted.beta = -32'sd12345 - 32'(p);
      fitted.gamma = 32'h0000_1000 + 32'(p);
      fit[p] = fitted;
    end
  end

  // shadow set, written field by field as the coefficient bank does
  always @(posedge core_clk) begin
    coef_t coef;
    if (rst_core) begin
      coef.gain = GAIN_ONE;
      coef.delay = '0;
      coef.offset = '0;
      shadow_set <= {PHASES{coef}};
    end else if (shadow_we) begin
      coef = shadow_set[shadow_phase];
      case (shadow_field)
        2'd0: coef.gain = shadow_data[GAIN_W-1:0];
        2'd1: coef.delay = shadow_data[DELAY_W-1:0];
        2'd2: coef.offset = shadow_data[OFFSET_W-1:0];
        default: fail("shadow field 3 written");
      endcase
      shadow_set[shadow_phase] <= coef;
    end
  end

  // swap: takes effect 1 to 8 cycles after cmd_swap, with ev_swapped in the next cycle
  int swap_count = 0;
  int start_count = 0;
  int start_after_swapped = 0;

  initial begin : swap_model
    forever begin
      @(posedge core_clk);
      if (cmd_swap) begin
        repeat ($urandom(seed) % 8) @(posedge core_clk);
        act_sel <= ~act_sel;
        ev_swapped <= 1'b1;
        swap_count = swap_count + 1;
        @(posedge core_clk);
        ev_swapped <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (cmd_start) begin
      start_count = start_count + 1;
    end
  end

  // reference readback after a few cycles; obs data valid only in its cycle
  int ref_delay = 3;

  initial begin : ref_model
    logic [10:0] index;
    forever begin
      @(posedge core_clk);
      if (ref_rb_en) begin
        index = ref_rb_word;
        repeat (ref_delay - 1) @(posedge core_clk);
        ref_rb_valid <= 1'b1;
        ref_rb_data <= ref_word(index);
        @(posedge core_clk);
        ref_rb_valid <= 1'b0;
        ref_rb_data <= 'x;
      end
    end
  end

  logic [OBS_RD_LATENCY:0] obs_pipe_valid = '0;
  logic [8:0] obs_pipe_word [OBS_RD_LATENCY+1];

  always @(posedge core_clk) begin
    if (obs_rb_en && busy) fail("obs_rb_en while busy");
    obs_pipe_valid <= {obs_pipe_valid[OBS_RD_LATENCY-1:0], obs_rb_en};
    obs_pipe_word[0] <= obs_rb_word;
    for (int i = 1; i <= OBS_RD_LATENCY; i++) obs_pipe_word[i] <= obs_pipe_word[i-1];
  end

  always @(negedge core_clk) begin
    obs_rd_data <= obs_pipe_valid[OBS_RD_LATENCY-1] ? obs_word(obs_pipe_word[OBS_RD_LATENCY-1]) : 'x;
  end

  // obs_rb_en is one cycle long
  logic obs_rb_en_q = 1'b0;

  always @(posedge core_clk) begin
    obs_rb_en_q <= obs_rb_en;
    if (obs_rb_en && obs_rb_en_q) fail("obs_rb_en longer than one cycle");
  end


  // bus master, driving after each aclk edge
  task automatic aclk_cycle();
    @(posedge aclk);
    #(DRIVE);
  endtask

  task automatic wait_response_write(output logic [1:0] resp);
    int n;
    n = 0;
    bready = ($urandom(seed) % 2) == 0;
    while (!(bvalid && bready)) begin
      aclk_cycle();
      n = n + 1;
      if (!bready && ($urandom(seed) % 3) == 0) bready = 1'b1;
      if (n > 200) begin
        fail("no write response");
        resp = 2'bxx;
        return;
      end
    end
    resp = bresp;
    @(posedge aclk);
    #(DRIVE);
    bready = 1'b0;
  endtask

  task automatic wait_response_read(output logic [31:0] data, output logic [1:0] resp);
    int n;
    n = 0;
    rready = ($urandom(seed) % 2) == 0;
    while (!(rvalid && rready)) begin
      aclk_cycle();
      n = n + 1;
      if (!rready && ($urandom(seed) % 3) == 0) rready = 1'b1;
      if (n > 200) begin
        fail("no read response");
        data = 'x;
        resp = 2'bxx;
        return;
      end
    end
    data = rdata;
    resp = rresp;
    @(posedge aclk);
    #(DRIVE);
    rready = 1'b0;
  endtask

  // address and data in a random order
  task automatic send_write(input logic [11:0] addr, input logic [31:0] data);
    int order;
    bit aw_done;
    bit w_done;
    order = $urandom(seed) % 3;
    aw_done = 1'b0;
    w_done = 1'b0;
    awaddr = addr;
    wdata = data;
    awvalid = (order != 2);
    wvalid = (order != 1);
    while (!(aw_done && w_done)) begin
      @(posedge aclk);
      if (awvalid && awready) aw_done = 1'b1;
      if (wvalid && wready) w_done = 1'b1;
      #(DRIVE);
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
      if (!aw_done) awvalid = 1'b1;
      if (!w_done) wvalid = 1'b1;
    end
  endtask

  task automatic send_read(input logic [11:0] addr);
    araddr = addr;
    arvalid = 1'b1;
    do @(posedge aclk); while (!arready);
    #(DRIVE);
    arvalid = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] resp;
    send_write(addr, data);
    wait_response_write(resp);
    if (resp !== want) fail($sformatf("write %03h: bresp %b, expected %b", addr, resp, want));
  endtask

  task automatic read(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0] resp;
    send_read(addr);
    wait_response_read(data, resp);
    if (resp !== want_resp || data !== want) begin
      fail($sformatf("read %03h: %08h/%b, expected %08h/%b", addr, data, resp, want, want_resp));
    end
  endtask

  task automatic pulse_event(input int which);
    @(posedge core_clk);
    #(DRIVE);
    if (which == 0) ev_done = 1'b1;
    if (which == 1) ev_aborted = 1'b1;
    @(posedge core_clk);
    #(DRIVE);
    ev_done = 1'b0;
    ev_aborted = 1'b0;
  endtask

  task automatic release_resets();
    #(DRIVE);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (10) aclk_cycle();
  endtask

  // every ready is low while a reset is in effect
  logic rst_axi_q = 1'b0;

  always @(posedge aclk) begin
    if ((rst_axi || rst_core_aclk) && (awready || wready || arready)) fail("ready while in reset");
    if (rst_axi && rst_axi_q && irq) fail("irq while rst_axi");
    rst_axi_q <= rst_axi;
  end

  initial begin : stimulus
    logic [31:0] data;
    logic [1:0] resp;
    int cmd_before;
    int swaps_before;

    #20000;
    release_resets();

    // identity and reset values
    read(A_ID, 32'h42524F44, OKAY);
    read(A_CONFIG, 32'd0, OKAY);
    read(A_STEP, 32'd128, OKAY);
    read(A_STATUS, 32'd0, OKAY);
    read(A_COMMAND, 32'd0, OKAY);
    read(A_REVISION, REVISION, OKAY);

    // plain registers
    write(A_CONFIG, 32'hFFFF_FFFF, OKAY);
    read(A_CONFIG, 32'd3, OKAY);
    if (cfg_clk_sel !== 1'b1 || cfg_auto_swap !== 1'b1) fail("config outputs");
    write(A_CONFIG, 32'd0, OKAY);
    write(A_START_DELAY, 32'h1234_56A7, OKAY);
    read(A_START_DELAY, 32'hA7, OKAY);
    if (cfg_start_delay !== 8'hA7) fail("start delay output");
    write(A_STEP, 32'hFFFF_FE5A, OKAY);
    read(A_STEP, 32'h05A, OKAY);
    write(A_STEP, 32'd300, OKAY);
    read(A_STEP, 32'd300, OKAY);
    read(A_LAG, 32'd777, OKAY);
    read(A_PEAK, 32'hCAFE0123, OKAY);
    read(A_UPDATE_CYCLES, 32'd15332, OKAY);
    read(A_ABORT_CAUSE, 32'd5, OKAY);
    write(A_LAG, 32'd1, OKAY);
    read(A_LAG, 32'd777, OKAY);
    write(A_REVISION, 32'hFFFF_FFFF, OKAY);
    read(A_REVISION, REVISION, OKAY);
    write(A_REVISION, 32'd0, OKAY);
    read(A_REVISION, REVISION, OKAY);

    // status fields
    busy = 1'b1;
    stage = STAGE_SOLVE;
    result = 3'd3;
    read(A_STATUS, 32'h0000_0341, OKAY);
    busy = 1'b0;
    stage = STAGE_IDLE;
    result = 3'd1;

    // unlisted addresses
    read(12'h054, 32'd0, OKAY);
    read(12'h10C, 32'd0, OKAY);
    read(12'h140, 32'd0, OKAY);
    read(12'hFFC, 32'd0, OKAY);
    write(12'h400, 32'hDEAD_BEEF, OKAY);
    write(12'h20C, 32'h1, OKAY);

    // coefficient and fit reads, signed fields sign-extended
    for (int p = 0; p < PHASES; p++) begin
      read(12'h100 + 12'(16 * p), 32'h20000 + 32'(p), OKAY);
      read(12'h104 + 12'(16 * p), -32'sd300 - 32'(p), OKAY);
      read(12'h108 + 12'(16 * p), -32'sd5 * 32'(p + 1), OKAY);
      read(12'h300 + 12'(16 * p), 32'h8000_0000 + 32'(p), OKAY);
      read(12'h304 + 12'(16 * p), -32'sd12345 - 32'(p), OKAY);
      read(12'h308 + 12'(16 * p), 32'h0000_1000 + 32'(p), OKAY);
    end

    // shadow writes
    read(12'h200, 32'h20000, OKAY);
    write(12'h234, 32'h0000_8001, OKAY);
    read(12'h234, 32'hFFFF_8001, OKAY);
    write(12'h228, 32'h0002_0003, OKAY);
    read(12'h228, 32'hFFFE_0003, OKAY);
    write(12'h210, 32'hFFFF_FFFF, OKAY);
    read(12'h210, 32'h0003_FFFF, OKAY);

    // events: set by pulses, write one to clear, irq through the enables
    pulse_event(0);
    pulse_event(1);
    read(A_EVENTS, 32'd3, OKAY);
    repeat (4) aclk_cycle();
    if (irq !== 1'b0) fail("irq without enable");
    write(A_IRQ_ENABLE, 32'hFFFF_FFFE, OKAY);
    read(A_IRQ_ENABLE, 32'd6, OKAY);
    repeat (4) aclk_cycle();
    if (irq !== 1'b1) fail("irq with aborted enabled");
    write(A_EVENTS, 32'd2, OKAY);
    read(A_EVENTS, 32'd1, OKAY);
    repeat (4) aclk_cycle();
    if (irq !== 1'b0) fail("irq after clear");
    write(A_EVENTS, 32'd1, OKAY);
    read(A_EVENTS, 32'd0, OKAY);

    // an event in the cycle of its clearing write stays set
    pulse_event(0);
    fork
      write(A_EVENTS, 32'd7, OKAY);
      begin
        wait (u_regs.state == u_regs.ACCESS_EXEC);
        #(DRIVE);
        ev_done = 1'b1;
        @(posedge core_clk);
        #(DRIVE);
        ev_done = 1'b0;
      end
    join
    read(A_EVENTS, 32'd1, OKAY);
    write(A_EVENTS, 32'd1, OKAY);
    read(A_EVENTS, 32'd0, OKAY);

    // commands while idle
    cmd_before = start_count;
    write(A_COMMAND, 32'd1, OKAY);
    repeat (2) aclk_cycle();
    if (start_count != cmd_before + 1) fail("start not pulsed once");
    cmd_before = swap_count;
    write(A_COMMAND, 32'd2, OKAY);
    if (swap_count != cmd_before + 1) fail("swap not in effect at the write response");
    read(A_STATUS, 32'h0001_0100, OKAY);

    // start and swap in one write: the swap first, then the start
    for (int i = 0; i < 4; i++) begin
      cmd_before = start_count;
      swaps_before = swap_count;
      fork
        write(A_COMMAND, 32'd3, OKAY);
        begin
          @(posedge cmd_start);
          if (swap_count != swaps_before + 1) fail("start before the swap took effect");
          if (!(u_regs.state == u_regs.ACCESS_ACK)) fail("start pulse outside the swap sequence");
          start_after_swapped = start_after_swapped + 1;
        end
      join
      if (start_count != cmd_before + 1) fail("start of start and swap not pulsed once");
    end

    // refused while busy, with no effect
    busy = 1'b1;
    cmd_before = start_count + swap_count;
    write(A_COMMAND, 32'd1, SLVERR);
    write(A_COMMAND, 32'd2, SLVERR);
    write(A_COMMAND, 32'd3, SLVERR);
    write(A_COMMAND, 32'd0, OKAY);
    repeat (10) aclk_cycle();
    if (start_count + swap_count != cmd_before) fail("command taken while busy");
    write(12'h200, 32'h1_2345, SLVERR);
    read(12'h200, 32'h20000, OKAY);
    read(A_REVISION, REVISION, OKAY);
    write(A_EVENTS, 32'd7, OKAY);
    write(A_CONFIG, 32'd1, OKAY);
    read(A_CONFIG, 32'd1, OKAY);
    write(A_CONFIG, 32'd0, OKAY);
    busy = 1'b0;

    // readback of reference and observation words
    write(A_REF_ADDR, 32'h0000_0405, OKAY);
    read(A_REF_ADDR, 32'h405, OKAY);
    for (int j = 0; j < 4; j++) read(A_REF_DATA0 + 12'(4 * j), ref_word(11'h405) >> (32 * j), OKAY);
    ref_delay = 9;
    write(A_REF_ADDR, 32'hFFFF_F7FE, OKAY);
    read(A_REF_DATA0 + 12'd12, ref_word(11'h7FE) >> 96, OKAY);
    ref_delay = 3;
    write(A_OBS_ADDR, 32'd383, OKAY);
    read(A_OBS_ADDR, 32'd383, OKAY);
    read(A_OBS_DATA0, obs_word(9'd383) & 48'hFFFF_FFFF, OKAY);
    read(A_OBS_DATA1, obs_word(9'd383) >> 32, OKAY);
    busy = 1'b1;
    write(A_REF_ADDR, 32'd7, SLVERR);
    write(A_OBS_ADDR, 32'd9, SLVERR);
    read(A_REF_ADDR, 32'h7FE, OKAY);
    read(A_REF_DATA0 + 12'd12, ref_word(11'h7FE) >> 96, OKAY);
    read(A_OBS_ADDR, 32'd383, OKAY);
    read(A_OBS_DATA1, obs_word(9'd383) >> 32, OKAY);
    busy = 1'b0;

    // write and read presented in one cycle: the read returns the written value
    awaddr = A_START_DELAY;
    wdata = 32'h5C;
    araddr = A_START_DELAY;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    @(posedge aclk);
    if (!(awready && wready && arready)) fail("same-cycle channels not ready");
    #(DRIVE);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    fork
      wait_response_write(resp);
      wait_response_read(data, resp);
    join
    if (data !== 32'h5C) fail($sformatf("same-cycle read returned %08h", data));

    // rst_core while a register access waits: SLVERR without the acknowledge
    ref_delay = 400;
    fork
      write(A_REF_ADDR, 32'd12, SLVERR);
      read(A_STEP, 32'd0, SLVERR);
      begin
        repeat (8) aclk_cycle();
        if (!reg_req) fail("access not pending before rst_core");
        rst_core_n = 1'b0;
        #100000;
        rst_core_n = 1'b1;
      end
    join
    wait (ref_rb_valid);
    ref_delay = 3;
    repeat (12) aclk_cycle();
    read(A_STEP, 32'd128, OKAY);
    read(A_REF_ADDR, 32'd0, OKAY);
    read(A_REVISION, REVISION, OKAY);

    // rst_core between the address and the data of a write
    awaddr = A_START_DELAY;
    awvalid = 1'b1;
    do @(posedge aclk); while (!awready);
    #(DRIVE);
    awvalid = 1'b0;
    rst_core_n = 1'b0;
    #100000;
    rst_core_n = 1'b1;
    wdata = 32'h77;
    wvalid = 1'b1;
    do @(posedge aclk); while (!wready);
    #(DRIVE);
    wvalid = 1'b0;
    wait_response_write(resp);
    if (resp !== SLVERR) fail("write across rst_core not refused");
    read(A_START_DELAY, 32'd0, OKAY);

    // a transfer in the first cycle after the reset pin is released
    rst_core_n = 1'b0;
    #100000;
    @(posedge aclk);
    #(DRIVE);
    rst_core_n = 1'b1;
    fork
      write(A_START_DELAY, 32'h31, OKAY);
      read(A_REVISION, REVISION, OKAY);
    join
    read(A_START_DELAY, 32'h31, OKAY);

    // rst_axi drops the access in flight; the next one sees its own data
    ref_delay = 150;
    write(A_IRQ_ENABLE, 32'd1, OKAY);
    pulse_event(0);
    repeat (4) aclk_cycle();
    if (irq !== 1'b1) fail("irq before rst_axi");
    send_write(A_REF_ADDR, 32'd33);
    repeat (4) aclk_cycle();
    rst_axi_n = 1'b0;
    repeat (4) aclk_cycle();
    if (irq !== 1'b0) fail("irq under rst_axi");
    #50000;
    rst_axi_n = 1'b1;
    repeat (10) aclk_cycle();
    if (bvalid) fail("response of a dropped write");
    ref_delay = 3;
    write(A_REF_ADDR, 32'd44, OKAY);
    read(A_REF_DATA0, ref_word(11'd44), OKAY);
    read(A_START_DELAY, 32'h31, OKAY);
    read(A_REVISION, REVISION, OKAY);
    repeat (4) aclk_cycle();
    if (irq !== 1'b1) fail("irq after rst_axi");

    // rst_axi while a read response waits for rready
    send_read(A_ID);
    repeat (6) aclk_cycle();
    if (!rvalid) fail("read response not waiting");
    rst_axi_n = 1'b0;
    repeat (4) aclk_cycle();
    if (rvalid) fail("read response kept through rst_axi");
    #50000;
    rst_axi_n = 1'b1;
    repeat (10) aclk_cycle();
    read(A_ID, 32'h42524F44, OKAY);
    read(A_REVISION, REVISION, OKAY);

    $display("swaps %0d starts %0d start-after-swap checks %0d", swap_count, start_count,
             start_after_swapped);
    if (errors == 0) begin
      $display("PASS tb_axi_regs");
    end else begin
      $display("FAIL tb_axi_regs errors %0d", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL tb_axi_regs timeout");
    $finish;
  end

endmodule
