`timescale 1ps / 10fs

module tb_calib_ctrl;
  import brora_pkg::*;

  localparam realtime CORE_PERIOD = 904.22;
  localparam realtime ORX_PERIOD = 4069.01;

  logic clk = 1'b0;
  logic orx_clk = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  realtime orx_half = ORX_PERIOD / 2;

  initial begin
    #(777.7);
    forever #(orx_half) orx_clk = ~orx_clk;
  end

  // resets through the block's own synchronizers
  logic rst_core_n = 1'b0;
  logic rst_orx_n = 1'b0;
  logic rst;
  logic rst_orx;
  logic orx_in_reset;

  brora_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  brora_reset_sync u_rst_orx (
    .clk       (orx_clk),
    .rst_n     (rst_orx_n & rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_orx)
  );

  brora_reset_sync u_rst_orx_core (
    .clk       (clk),
    .rst_n     (rst_orx_n),
    .test_mode (1'b0),
    .rst       (orx_in_reset)
  );

  // register file side
  logic       cmd_start = 1'b0;
  logic       cmd_swap = 1'b0;
  logic       cfg_auto_swap = 1'b0;
  logic [7:0] cfg_start_delay = 8'd0;
  logic       cfg_clk_sel = 1'b0;

  logic        ref_start;
  logic        obs_req;
  logic        obs_ack;
  logic        obs_invalid;
  logic        corr_start;
  logic        corr_done;
  logic        corr_found;
  logic        ls_start;
  logic        ls_done;
  logic        solver_start;
  logic        solver_done;
  logic        solver_fail;
  logic        solver_we;
  logic        copy_to_shadow;
  logic        swap_req;
  logic        mode_f2;
  logic        busy;
  stage_t      stage;
  logic [2:0]  result;
  logic        ev_done;
  logic        ev_aborted;
  logic [15:0] update_cycles;
  logic [2:0]  abort_cause;
  logic        corr_clk_en;
  logic        ls_clk_en;
  logic        solver_clk_en;

  brora_calib_ctrl u_dut (
    .clk             (clk),
    .rst             (rst),
    .cmd_start       (cmd_start),
    .cmd_swap        (cmd_swap),
    .cfg_auto_swap   (cfg_auto_swap),
    .cfg_start_delay (cfg_start_delay),
    .cfg_clk_sel     (cfg_clk_sel),
    .orx_in_reset    (orx_in_reset),
    .ref_start       (ref_start),
    .obs_req         (obs_req),
    .obs_ack         (obs_ack),
    .obs_invalid     (obs_invalid),
    .corr_start      (corr_start),
    .corr_done       (corr_done),
    .corr_found      (corr_found),
    .ls_start        (ls_start),
    .ls_done         (ls_done),
    .solver_start    (solver_start),
    .solver_done     (solver_done),
    .solver_fail     (solver_fail),
    .solver_we       (solver_we),
    .copy_to_shadow  (copy_to_shadow),
    .swap_req        (swap_req),
    .mode_f2         (mode_f2),
    .busy            (busy),
    .stage           (stage),
    .result          (result),
    .ev_done         (ev_done),
    .ev_aborted      (ev_aborted),
    .update_cycles   (update_cycles),
    .abort_cause     (abort_cause),
    .corr_clk_en     (corr_clk_en),
    .ls_clk_en       (ls_clk_en),
    .solver_clk_en   (solver_clk_en)
  );

  // observation capture, real, with the feedback receiver data
  logic [47:0] obs_data = '0;
  logic        obs_valid = 1'b1;
  int          obs_low_offset = -1;
  int          orx_edge = 0;
  int          capture_edge = -1;
  realtime     capture_time = 0;

  brora_obs_capture u_obs (
    .orx_clk   (orx_clk),
    .rst_orx   (rst_orx),
    .obs_data  (obs_data),
    .obs_valid (obs_valid),
    .clk       (clk),
    .rst       (rst),
    .start_req (obs_req),
    .ack       (obs_ack),
    .invalid   (obs_invalid),
    .rd_en     (1'b0),
    .rd_addr   (9'd0),
    .rd_data   ()
  );

  always @(posedge orx_clk) begin
    if (u_obs.write_state == 2'd0 && u_obs.request === 1'b1 && rst_orx === 1'b0) begin
      capture_edge = orx_edge;
      capture_time = $realtime;
    end
    orx_edge <= orx_edge + 1;
    #(1830.0);
    obs_data = {$urandom, $urandom};
    obs_valid = !(capture_edge >= 0 && obs_low_offset >= 0 && orx_edge == capture_edge + obs_low_offset);
  end

  // gated unit clocks, as the kit's clock gate behaves
  logic corr_en_latch;
  logic ls_en_latch;
  logic solver_en_latch;
  logic corr_gclk;
  logic ls_gclk;
  logic solver_gclk;

  always @(clk or corr_clk_en) if (!clk) corr_en_latch = corr_clk_en;
  always @(clk or ls_clk_en) if (!clk) ls_en_latch = ls_clk_en;
  always @(clk or solver_clk_en) if (!clk) solver_en_latch = solver_clk_en;

  assign corr_gclk = clk & corr_en_latch;
  assign ls_gclk = clk & ls_en_latch;
  assign solver_gclk = clk & solver_en_latch;

  // stand-in units: the correlator and the solver pulse done, the accumulator holds it
  int   corr_cycles = 40;
  int   ls_cycles = 30;
  int   solver_cycles = 50;
  logic want_found = 1'b1;
  logic want_fail = 1'b0;
  int   corr_count;
  int   ls_count;
  int   solver_count;

  always @(posedge corr_gclk) begin
    if (rst) begin
      corr_count <= 0;
      corr_done <= 1'b0;
      corr_found <= 1'b0;
    end else if (corr_start) begin
      corr_count <= corr_cycles;
      corr_done <= 1'b0;
    end else begin
      corr_done <= (corr_count == 1);
      if (corr_count == 1) begin
        corr_found <= want_found;
      end
      if (corr_count > 0) begin
        corr_count <= corr_count - 1;
      end
    end
  end

  always @(posedge ls_gclk) begin
    if (rst) begin
      ls_count <= 0;
      ls_done <= 1'b0;
    end else if (ls_start) begin
      ls_count <= ls_cycles;
      ls_done <= 1'b0;
    end else begin
      if (ls_count == 1) begin
        ls_done <= 1'b1;
      end
      if (ls_count > 0) begin
        ls_count <= ls_count - 1;
      end
    end
  end

  always @(posedge solver_gclk) begin
    if (rst) begin
      solver_count <= 0;
      solver_done <= 1'b0;
      solver_fail <= 1'b0;
    end else if (solver_start) begin
      solver_count <= solver_cycles;
      solver_done <= 1'b0;
    end else begin
      solver_done <= (solver_count == 1);
      if (solver_count == 1) begin
        solver_fail <= want_fail;
      end
      if (solver_count > 0) begin
        solver_count <= solver_count - 1;
      end
    end
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("FAIL %0t: %s", $time, text);
    end
  endtask

  // monitors, sampled at the edge that ends each cycle
  int      cycle = 0;
  int      n_copy;
  int      n_ref_start;
  int      n_obs_req;
  int      n_corr_start;
  int      n_ls_start;
  int      n_solver_start;
  int      n_solver_we;
  int      n_swap;
  int      n_done;
  int      n_aborted;
  int      busy_cycles;
  int      t_ref_start;
  int      t_obs_req;
  int      t_swap = -1000;
  int      t_solver_we;
  realtime obs_req_time;
  logic    obs_req_q = 1'b0;
  logic    corr_done_q = 1'b0;
  logic    solver_done_q = 1'b0;
  logic    ls_done_q = 1'b0;
  stage_t  stage_q = STAGE_IDLE;
  string   stage_trace;
  int      end_cycles;
  int      expected_delay;

  task automatic clear_counts;
    n_copy = 0;
    n_ref_start = 0;
    n_obs_req = 0;
    n_corr_start = 0;
    n_ls_start = 0;
    n_solver_start = 0;
    n_solver_we = 0;
    n_swap = 0;
    n_done = 0;
    n_aborted = 0;
    busy_cycles = 0;
    stage_trace = "";
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst === 1'b1) begin
      if (corr_clk_en !== 1'b1 || ls_clk_en !== 1'b1 || solver_clk_en !== 1'b1) begin
        fail("unit clocks gated during reset");
      end
    end else if (rst === 1'b0) begin
      if (copy_to_shadow) begin
        n_copy++;
        if (cycle - t_swap < 10) begin
          fail($sformatf("copy %0d cycles after a swap request", cycle - t_swap));
        end
      end
      if (ref_start) begin
        n_ref_start++;
        t_ref_start = cycle;
        if (!copy_to_shadow) begin
          fail("ref_start without copy_to_shadow");
        end
      end
      if (obs_req && !obs_req_q) begin
        n_obs_req++;
        t_obs_req = cycle;
        obs_req_time = $realtime;
        if (cycle - t_ref_start != expected_delay + 1) begin
          fail($sformatf("obs_req %0d cycles after ref_start, expected %0d", cycle - t_ref_start, expected_delay + 1));
        end
      end
      if (corr_start) begin
        n_corr_start++;
        if (cycle - t_ref_start < REF_WORDS + 3) begin
          fail($sformatf("lag stage %0d cycles after ref_start", cycle - t_ref_start));
        end
        if (capture_time <= obs_req_time) begin
          fail("lag stage on a capture that started before this update's request");
        end
      end
      if (ls_start) begin
        n_ls_start++;
      end
      if (solver_start) begin
        n_solver_start++;
      end
      if (solver_we) begin
        n_solver_we++;
        t_solver_we = cycle;
      end
      if (swap_req) begin
        n_swap++;
        t_swap = cycle;
      end
      if (busy) begin
        busy_cycles++;
      end
      if (ev_done) begin
        n_done++;
        if (corr_count != 0 || ls_count != 0 || solver_count != 0) begin
          fail("update ended with a unit still running");
        end
        end_cycles = busy_cycles;
        if (busy) begin
          fail("busy with ev_done");
        end
      end
      if (ev_aborted) begin
        n_aborted++;
        if (!ev_done) begin
          fail("ev_aborted without ev_done");
        end
      end

      // clock enables: in the start cycle, and a cycle past each done
      if ((corr_start && !corr_clk_en) || (ls_start && !ls_clk_en) || (solver_start && !solver_clk_en)) begin
        fail("unit start pulse with its clock gated");
      end
      if ((corr_done_q && !corr_clk_en) || (solver_done_q && !solver_clk_en)) begin
        fail("unit clock stopped in the cycle after done");
      end
      if (stage != stage_q) begin
        stage_trace = {stage_trace, $sformatf("%0d", stage)};
      end
    end
    obs_req_q <= obs_req;
    corr_done_q <= corr_done;
    ls_done_q <= ls_done;
    solver_done_q <= solver_done;
    stage_q <= stage;
  end

  task automatic step;
    @(negedge clk);
  endtask

  task automatic command(input logic start, input logic swap);
    step();
    cmd_start = start;
    cmd_swap = swap;
    step();
    cmd_start = 1'b0;
    cmd_swap = 1'b0;
  endtask

  task automatic wait_done(input int limit);
    int k;
    k = 0;
    while (ev_done !== 1'b1 && k < limit) begin
      step();
      k++;
    end
    if (ev_done !== 1'b1) begin
      fail($sformatf("no end within %0d cycles, stage %0d", limit, stage));
    end
    step();
  endtask

  task automatic wait_stage(input stage_t s);
    int k;
    k = 0;
    while (stage != s && k < 20000) begin
      step();
      k++;
    end
  endtask

  task automatic expect_end(input string name, input logic [2:0] want_result, input logic [2:0] want_cause,
                            input int want_we, input int want_swaps, input int want_copies = 1,
                            input int want_starts = 1);
    if (result !== want_result) begin
      fail($sformatf("%s: result %0d, expected %0d", name, result, want_result));
    end
    if (abort_cause !== want_cause) begin
      fail($sformatf("%s: abort_cause %b, expected %b", name, abort_cause, want_cause));
    end
    if (n_done != 1) begin
      fail($sformatf("%s: %0d done events", name, n_done));
    end
    if (n_aborted != (want_result == RESULT_ABORTED)) begin
      fail($sformatf("%s: %0d abort events", name, n_aborted));
    end
    if (n_solver_we != want_we) begin
      fail($sformatf("%s: %0d shadow writes", name, n_solver_we));
    end
    if (n_swap != want_swaps) begin
      fail($sformatf("%s: %0d swaps, expected %0d", name, n_swap, want_swaps));
    end
    if (n_copy != want_copies || n_ref_start != want_starts) begin
      fail($sformatf("%s: %0d copies, %0d capture starts", name, n_copy, n_ref_start));
    end
    if (update_cycles != 16'(end_cycles)) begin
      fail($sformatf("%s: update_cycles %0d, busy for %0d", name, update_cycles, end_cycles));
    end
    if (busy || stage != STAGE_IDLE) begin
      fail($sformatf("%s: busy %b stage %0d after the end", name, busy, stage));
    end
    $display("case %s: result %0d cause %b, %0d cycles, stages %s", name, result, abort_cause, update_cycles, stage_trace);
  endtask

  task automatic pulse_orx_reset;
    step();
    rst_orx_n = 1'b0;
    #(60000.0);
    rst_orx_n = 1'b1;
  endtask

  initial begin
    repeat (3) step();
    rst_orx_n = 1'b1;
    repeat (20) step();
    rst_core_n = 1'b1;
    while (rst !== 1'b0) begin
      step();
    end
    repeat (20) step();

    // written, no auto swap
    clear_counts();
    cfg_start_delay = 8'd5;
    expected_delay = 5;
    command(1'b1, 1'b0);
    wait_done(20000);
    expect_end("written", RESULT_WRITTEN, 3'b000, 1, 0);
    if (stage_trace != "123450") begin
      fail($sformatf("stage order %s", stage_trace));
    end
    if (mode_f2 !== 1'b0) begin
      fail("mode_f2 in F1");
    end

    // written with auto swap, and a swap command in the cycle of the auto swap
    clear_counts();
    cfg_auto_swap = 1'b1;
    cfg_start_delay = 8'd255;
    expected_delay = 255;
    command(1'b1, 1'b0);
    while (solver_we !== 1'b1) begin
      step();
    end
    cmd_swap = 1'b1;
    step();
    cmd_swap = 1'b0;
    wait_done(100);
    expect_end("written with auto swap", RESULT_WRITTEN, 3'b000, 1, 1);
    if (t_swap != t_solver_we + 1) begin
      fail("auto swap not right after the shadow write");
    end
    cfg_auto_swap = 1'b0;

    // swap command while idle, and while busy
    clear_counts();
    command(1'b0, 1'b1);
    repeat (12) step();
    if (n_swap != 1) begin
      fail($sformatf("idle swap command: %0d swaps", n_swap));
    end

    // start and swap in one command: the copy waits for the swap to land
    clear_counts();
    cfg_start_delay = 8'd0;
    expected_delay = 0;
    command(1'b1, 1'b1);
    wait_stage(STAGE_LAG);
    command(1'b0, 1'b1);
    command(1'b1, 1'b0);
    wait_done(20000);
    expect_end("start with swap, swap and start while busy", RESULT_WRITTEN, 3'b000, 1, 1);

    // lag not found
    clear_counts();
    want_found = 1'b0;
    command(1'b1, 1'b0);
    wait_done(20000);
    expect_end("lag not found", RESULT_FAILED, 3'b000, 0, 0);
    if (n_ls_start != 0) begin
      fail("accumulation after a failed lag search");
    end
    want_found = 1'b1;

    // singular fit
    clear_counts();
    want_fail = 1'b1;
    command(1'b1, 1'b0);
    wait_done(20000);
    expect_end("solver failed", RESULT_FAILED, 3'b000, 0, 0);
    want_fail = 1'b0;

    // orx reset while the request is outstanding, then a clean update at once
    clear_counts();
    cfg_start_delay = 8'd20;
    expected_delay = 20;
    command(1'b1, 1'b0);
    while (obs_req !== 1'b1) begin
      step();
    end
    repeat (30) step();
    fork
      pulse_orx_reset();
    join_none
    wait_done(20000);
    expect_end("orx reset in capture", RESULT_ABORTED, 3'b001, 0, 0);
    clear_counts();
    command(1'b1, 1'b0);
    if (abort_cause !== 3'b000) begin
      fail("abort cause not cleared at the next start");
    end
    wait_done(20000);
    expect_end("after orx reset", RESULT_WRITTEN, 3'b000, 1, 0);

    // clock select change while the request is outstanding, with a slow feedback clock so
    // that the old capture outlasts the reference drain; the next update waits for the old
    // handshake and runs on its own capture
    clear_counts();
    orx_half = 6000.0;
    command(1'b1, 1'b0);
    while (obs_req !== 1'b1) begin
      step();
    end
    repeat (40) step();
    cfg_clk_sel = 1'b1;
    wait_done(20000);
    expect_end("clock select in capture", RESULT_ABORTED, 3'b010, 0, 0);
    if (u_dut.obs_state == 2'd0) begin
      fail("old handshake already idle, the case does not test the wait");
    end
    clear_counts();
    command(1'b1, 1'b0);
    wait_done(20000);
    orx_half = ORX_PERIOD / 2;
    expect_end("after clock select abort", RESULT_WRITTEN, 3'b000, 1, 0);
    if (mode_f2 !== 1'b1) begin
      fail("mode_f2 in F2");
    end

    // clock select change in the lag stage: the correlator runs out before the end
    clear_counts();
    corr_cycles = 300;
    command(1'b1, 1'b0);
    wait_stage(STAGE_LAG);
    repeat (10) step();
    cfg_clk_sel = 1'b0;
    wait_done(20000);
    expect_end("clock select in lag search", RESULT_ABORTED, 3'b010, 0, 0);
    if (n_ls_start != 0) begin
      fail("accumulation after an abort");
    end
    corr_cycles = 40;

    // orx reset in the solve stage
    clear_counts();
    command(1'b1, 1'b0);
    wait_stage(STAGE_SOLVE);
    repeat (5) step();
    fork
      pulse_orx_reset();
    join_none
    wait_done(20000);
    expect_end("orx reset in solve", RESULT_ABORTED, 3'b001, 0, 0);

    // start while the feedback receiver is still in reset: aborted before the
    // capture, with the copy of the active set made all the same
    clear_counts();
    if (orx_in_reset !== 1'b1) begin
      fail("orx reset over too early for the case");
    end
    command(1'b1, 1'b0);
    wait_done(100);
    expect_end("start during orx reset", RESULT_ABORTED, 3'b001, 0, 0, 1, 0);
    while (orx_in_reset !== 1'b0) begin
      step();
    end

    // obs_valid low in a middle cycle of the capture
    clear_counts();
    obs_low_offset = 150;
    command(1'b1, 1'b0);
    wait_done(20000);
    expect_end("invalid capture", RESULT_ABORTED, 3'b100, 0, 0);
    obs_low_offset = -1;

    // core reset in mid-update: no event, everything back to reset
    clear_counts();
    command(1'b1, 1'b0);
    wait_stage(STAGE_ACCUM);
    step();
    rst_core_n = 1'b0;
    repeat (100) step();
    rst_core_n = 1'b1;
    while (rst !== 1'b0) begin
      step();
    end
    repeat (2) step();
    if (n_done != 0 || busy || result !== RESULT_NONE || update_cycles != 0 || abort_cause != 0) begin
      fail($sformatf("core reset in mid-update: %0d ends, busy %b, result %0d, cycles %0d, cause %b",
                     n_done, busy, result, update_cycles, abort_cause));
    end
    repeat (10) step();
    clear_counts();
    cfg_start_delay = 8'd3;
    expected_delay = 3;
    command(1'b1, 1'b0);
    wait_done(20000);
    expect_end("after core reset", RESULT_WRITTEN, 3'b000, 1, 0);

    if (errors == 0) begin
      $display("PASS tb_calib_ctrl");
    end else begin
      $display("FAIL tb_calib_ctrl: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200000000.0);
    $display("FAIL tb_calib_ctrl: time-out");
    $finish;
  end

endmodule
