module brora_calib_ctrl
  import brora_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cmd_start,
  input  logic        cmd_swap,
  input  logic        cfg_auto_swap,
  input  logic [7:0]  cfg_start_delay,
  input  logic        cfg_clk_sel,
  input  logic        orx_in_reset,
  output logic        ref_start,
  output logic        obs_req,
  input  logic        obs_ack,
  input  logic        obs_invalid,
  output logic        corr_start,
  input  logic        corr_done,
  input  logic        corr_found,
  output logic        ls_start,
  input  logic        ls_done,
  output logic        solver_start,
  input  logic        solver_done,
  input  logic        solver_fail,
  output logic        solver_we,
  output logic        copy_to_shadow,
  output logic        swap_req,
  output logic        mode_f2,
  output logic        busy,
  output stage_t      stage,
  output logic [2:0]  result,
  output logic        ev_done,
  output logic        ev_aborted,
  output logic [15:0] update_cycles,
  output logic [2:0]  abort_cause,
  output logic        corr_clk_en,
  output logic        ls_clk_en,
  output logic        solver_clk_en
);

  // the last reference word is in its bank four cycles after the 2,048th capture cycle
  localparam int REF_CYCLES = REF_WORDS + 4;
  localparam int REF_COUNT_W = $clog2(REF_CYCLES);

  // a swap lands at most 8 cycles after its request, so the copy waits until then
  localparam logic [3:0] SWAP_SETTLE = 4'd8;

  localparam int UNITS = 3;
  localparam int CORR = 0;
  localparam int LS = 1;
  localparam int SOLVER = 2;

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_WAIT,
    SEQ_CAPTURE,
    SEQ_LAG,
    SEQ_ACCUM,
    SEQ_SOLVE,
    SEQ_WRITE,
    SEQ_SWAP,
    SEQ_STOP,
    SEQ_DRAIN
  } seq_state_t;

  typedef enum logic [1:0] {
    OBS_IDLE,
    OBS_DELAY,
    OBS_REQ,
    OBS_DROP
  } obs_state_t;

  seq_state_t state;
  obs_state_t obs_state;

  // commands on their first cycle
  logic cmd_start_q;
  logic cmd_swap_q;
  logic start_cmd;
  logic swap_cmd;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_start_q <= 1'b0;
      cmd_swap_q <= 1'b0;
    end else begin
      cmd_start_q <= cmd_start;
      cmd_swap_q <= cmd_swap;
    end
  end

  assign start_cmd = cmd_start & ~cmd_start_q;
  assign swap_cmd = cmd_swap & ~cmd_swap_q;

  // unit progress: done is taken from the third cycle after start, so that a done
  // left standing from an earlier run is never taken for the new one
  logic [UNITS-1:0]      unit_issue;
  logic [UNITS-1:0]      unit_run;
  logic [UNITS-1:0][1:0] unit_age;
  logic [UNITS-1:0][1:0] unit_tail;
  logic [UNITS-1:0]      unit_done;
  logic [UNITS-1:0]      unit_finish;

  assign unit_done[CORR] = corr_done;
  assign unit_done[LS] = ls_done;
  assign unit_done[SOLVER] = solver_done;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    assign unit_finish[u] = unit_run[u] & (unit_age[u] == 2'd2) & unit_done[u];

    always_ff @(posedge clk) begin
      if (rst) begin
        unit_run[u] <= 1'b0;
        unit_age[u] <= '0;
        unit_tail[u] <= '0;
      end else if (unit_issue[u]) begin
        unit_run[u] <= 1'b1;
        unit_age[u] <= '0;
        unit_tail[u] <= '0;
      end else if (unit_run[u]) begin
        if (unit_age[u] != 2'd2) begin
          unit_age[u] <= unit_age[u] + 1'b1;
        end
        if (unit_finish[u]) begin
          unit_run[u] <= 1'b0;
          unit_tail[u] <= 2'd2;
        end
      end else if (unit_tail[u] != '0) begin
        unit_tail[u] <= unit_tail[u] - 1'b1;
      end
    end
  end

  // unit clocks run from the start pulse to two cycles past done, and through reset
  assign corr_clk_en = rst | unit_run[CORR] | (unit_tail[CORR] != '0);
  assign ls_clk_en = rst | unit_run[LS] | (unit_tail[LS] != '0);
  assign solver_clk_en = rst | unit_run[SOLVER] | (unit_tail[SOLVER] != '0);

  // reference capture progress
  logic                   ref_busy;
  logic [REF_COUNT_W-1:0] ref_count;
  logic                   issue_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_busy <= 1'b0;
      ref_count <= '0;
    end else if (issue_capture) begin
      ref_busy <= 1'b1;
      ref_count <= '0;
    end else if (ref_busy) begin
      ref_count <= ref_count + 1'b1;
      if (ref_count == REF_COUNT_W'(REF_CYCLES - 1)) begin
        ref_busy <= 1'b0;
      end
    end
  end

  // swap spacing
  logic [3:0] swap_age;
  logic       issue_auto_swap;
  logic       swap_issue;

  assign swap_issue = (swap_cmd & ~busy) | issue_auto_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_req <= 1'b0;
    end else begin
      swap_req <= swap_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_age <= 4'hf;
    end else if (swap_req) begin
      swap_age <= '0;
    end else if (swap_age != 4'hf) begin
      swap_age <= swap_age + 1'b1;
    end
  end

  // observation handshake: once raised, the request stays up until the acknowledge,
  // unless the write side is in reset, and the next capture waits for the idle state
  logic [7:0] delay_count;
  logic       obs_got_ack;
  logic       obs_complete;
  logic       obs_invalid_q;
  logic       abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      obs_state <= OBS_IDLE;
      obs_req <= 1'b0;
      delay_count <= '0;
      obs_got_ack <= 1'b0;
      obs_complete <= 1'b0;
      obs_invalid_q <= 1'b0;
    end else begin
      case (obs_state)
        OBS_IDLE: begin
          if (issue_capture) begin
            obs_state <= OBS_DELAY;
            delay_count <= cfg_start_delay;
            obs_complete <= 1'b0;
          end
        end

        OBS_DELAY: begin
          if (abort) begin
            obs_state <= OBS_IDLE;
          end else if (delay_count == '0) begin
            obs_state <= OBS_REQ;
            obs_req <= 1'b1;
          end else begin
            delay_count <= delay_count - 1'b1;
          end
        end

        // invalid is stable while the acknowledge is high; one flop samples it
        OBS_REQ: begin
          if (obs_ack) begin
            obs_state <= OBS_DROP;
            obs_req <= 1'b0;
            obs_got_ack <= 1'b1;
            obs_invalid_q <= obs_invalid;
          end else if (orx_in_reset) begin
            obs_state <= OBS_DROP;
            obs_req <= 1'b0;
            obs_got_ack <= 1'b0;
          end
        end

        OBS_DROP: begin
          if (!obs_ack && !orx_in_reset) begin
            obs_state <= OBS_IDLE;
            obs_complete <= obs_got_ack;
          end
        end

        default: begin
          obs_state <= OBS_IDLE;
          obs_req <= 1'b0;
        end
      endcase
    end
  end

  // abort causes, from the start to the shadow write
  logic       capture_ready;
  logic       capture_complete;
  logic       abort_window;
  logic [2:0] cause;

  logic       swap_settled;

  assign swap_settled = (swap_age >= SWAP_SETTLE) & ~swap_req & ~swap_issue;
  assign capture_ready = (obs_state == OBS_IDLE) & ~ref_busy & swap_settled;
  assign capture_complete = (state == SEQ_CAPTURE) & ~ref_busy & obs_complete & (obs_state == OBS_IDLE);

  always_comb begin
    case (state)
      SEQ_WAIT,
      SEQ_CAPTURE,
      SEQ_LAG,
      SEQ_ACCUM,
      SEQ_SOLVE: abort_window = 1'b1;
      default: abort_window = 1'b0;
    endcase
  end

  assign cause[0] = orx_in_reset;
  assign cause[1] = (cfg_clk_sel != mode_f2);
  assign cause[2] = capture_complete & obs_invalid_q;
  assign abort = abort_window & (cause != '0);

  // sequence
  seq_state_t next_state;
  stage_t     next_stage;
  logic       accept;
  logic       finish;
  logic [2:0] finish_result;
  logic       issue_write;
  logic       issue_copy;

  always_comb begin
    next_state = state;
    next_stage = stage;
    accept = 1'b0;
    finish = 1'b0;
    finish_result = RESULT_NONE;
    issue_capture = 1'b0;
    unit_issue = '0;
    issue_write = 1'b0;
    issue_copy = 1'b0;
    issue_auto_swap = 1'b0;

    case (state)
      SEQ_IDLE: begin
        if (start_cmd) begin
          accept = 1'b1;
          next_state = SEQ_WAIT;
          next_stage = STAGE_CAPTURE;
        end
      end

      SEQ_WAIT: begin
        if (abort) begin
          next_state = SEQ_STOP;
        end else if (capture_ready) begin
          issue_capture = 1'b1;
          next_state = SEQ_CAPTURE;
        end
      end

      SEQ_CAPTURE: begin
        if (abort) begin
          next_state = SEQ_DRAIN;
        end else if (capture_complete) begin
          unit_issue[CORR] = 1'b1;
          next_state = SEQ_LAG;
          next_stage = STAGE_LAG;
        end
      end

      SEQ_LAG: begin
        if (abort) begin
          next_state = SEQ_DRAIN;
        end else if (unit_finish[CORR]) begin
          if (corr_found) begin
            unit_issue[LS] = 1'b1;
            next_state = SEQ_ACCUM;
            next_stage = STAGE_ACCUM;
          end else begin
            finish = 1'b1;
            finish_result = RESULT_FAILED;
          end
        end
      end

      SEQ_ACCUM: begin
        if (abort) begin
          next_state = SEQ_DRAIN;
        end else if (unit_finish[LS]) begin
          unit_issue[SOLVER] = 1'b1;
          next_state = SEQ_SOLVE;
          next_stage = STAGE_SOLVE;
        end
      end

      SEQ_SOLVE: begin
        if (abort) begin
          next_state = SEQ_DRAIN;
        end else if (unit_finish[SOLVER]) begin
          if (solver_fail) begin
            finish = 1'b1;
            finish_result = RESULT_FAILED;
          end else begin
            issue_write = 1'b1;
            next_state = SEQ_WRITE;
            next_stage = STAGE_WRITE;
          end
        end
      end

      // swaps are held off until the shadow write, so the auto swap follows it
      SEQ_WRITE: begin
        issue_auto_swap = cfg_auto_swap;
        next_state = SEQ_SWAP;
      end

      SEQ_SWAP: begin
        finish = 1'b1;
        finish_result = RESULT_WRITTEN;
      end

      // an abort ahead of the capture still leaves the shadow set as a copy
      // of the active set, taken once a landing swap has settled
      SEQ_STOP: begin
        if (swap_settled) begin
          issue_copy = 1'b1;
          next_state = SEQ_DRAIN;
        end
      end

      // an aborted update ends once the capture and the running unit are quiet,
      // since a stopped unit would keep its read requests on the shared ports
      SEQ_DRAIN: begin
        if (!ref_busy && unit_run == '0) begin
          finish = 1'b1;
          finish_result = RESULT_ABORTED;
        end
      end

      default: begin
        next_state = SEQ_IDLE;
        next_stage = STAGE_IDLE;
      end
    endcase

    if (finish) begin
      next_state = SEQ_IDLE;
      next_stage = STAGE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
      stage <= STAGE_IDLE;
      busy <= 1'b0;
    end else begin
      state <= next_state;
      stage <= next_stage;
      busy <= (next_state != SEQ_IDLE);
    end
  end

  // pulses to the units, the captures and the coefficient bank
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_to_shadow <= 1'b0;
      ref_start <= 1'b0;
      corr_start <= 1'b0;
      ls_start <= 1'b0;
      solver_start <= 1'b0;
      solver_we <= 1'b0;
    end else begin
      copy_to_shadow <= issue_capture | issue_copy;
      ref_start <= issue_capture;
      corr_start <= unit_issue[CORR];
      ls_start <= unit_issue[LS];
      solver_start <= unit_issue[SOLVER];
      solver_we <= issue_write;
    end
  end

  // clock select of the update
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_f2 <= 1'b0;
    end else if (accept) begin
      mode_f2 <= cfg_clk_sel;
    end
  end

  // status and events
  always_ff @(posedge clk) begin
    if (rst) begin
      result <= RESULT_NONE;
      ev_done <= 1'b0;
      ev_aborted <= 1'b0;
    end else begin
      ev_done <= finish;
      ev_aborted <= finish & (finish_result == RESULT_ABORTED);
      if (finish) begin
        result <= finish_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_cause <= '0;
    end else if (accept) begin
      abort_cause <= '0;
    end else if (abort) begin
      abort_cause <= cause;
    end
  end

  // update length, saturating
  logic [15:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else if (accept) begin
      cycle_count <= 16'd1;
    end else if (busy && cycle_count != 16'hffff) begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_cycles <= '0;
    end else if (finish) begin
      update_cycles <= cycle_count;
    end
  end

endmodule
