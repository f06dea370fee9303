module brora_correlator
  import brora_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 start,
  input  logic                                 mode_f2,
  output logic                                 xbar_rd_en,
  output logic signed [14:0]                   xbar_rd_base,
  input  logic                                 xbar_valid,
  input  logic [XBAR_WINDOW-1:0][SAMPLE_W-1:0] xbar_samples,
  output logic                                 obs_rd_en,
  output logic [8:0]                           obs_rd_addr,
  input  logic [47:0]                          obs_rd_data,
  output logic                                 done,
  output logic                                 found,
  output logic [LAG_W-1:0]                     lag,
  output logic [31:0]                          peak
);

  localparam int LAGS = 1024;
  localparam int WINDOW = 64;
  localparam int LANE_W = $clog2(LAG_LANES);
  localparam logic [LAG_W-1:0] LAST_PASS_BASE = LAG_W'(LAGS - LAG_LANES);

  // request sequence: 64 samples per pass, passes back to back
  logic [5:0]       sample;
  logic [LAG_W-1:0] pass_base;
  logic [3:0]       k_step;
  logic             request_first;
  logic             request_last;
  logic             request_final;

  assign request_first = (sample == 6'd0);
  assign request_last = (sample == 6'(WINDOW - 1));
  assign request_final = request_last & (pass_base == LAST_PASS_BASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_rd_en <= 1'b0;
      xbar_rd_base <= '0;
      sample <= '0;
      pass_base <= '0;
      k_step <= 4'd9;
    end else if (start) begin
      xbar_rd_en <= 1'b1;
      xbar_rd_base <= '0;
      sample <= '0;
      pass_base <= '0;
      k_step <= mode_f2 ? 4'd7 : 4'd9;
    end else if (xbar_rd_en) begin
      sample <= sample + 6'd1;
      if (request_last) begin
        pass_base <= pass_base + LAG_W'(LAG_LANES);
        xbar_rd_base <= 15'(pass_base) + 15'(LAG_LANES);
        if (request_final) begin
          xbar_rd_en <= 1'b0;
        end
      end else begin
        xbar_rd_base <= xbar_rd_base + 15'(k_step);
      end
    end
  end

  // observation read one cycle behind, so both ports answer together
  always_ff @(posedge clk) begin
    if (rst) begin
      obs_rd_en <= 1'b0;
      obs_rd_addr <= '0;
    end else begin
      obs_rd_en <= xbar_rd_en;
      obs_rd_addr <= {5'd0, sample[5:2]};
    end
  end

  // a start clears every control pipeline, because a search cut short by
  // its clock gate leaves its state frozen in these registers
  logic clear;

  assign clear = rst | start;

  // request flags, delayed to the crossbar answer
  logic [XBAR_LATENCY-1:0]      first_delay;
  logic [XBAR_LATENCY-1:0]      last_delay;
  logic [XBAR_LATENCY-1:0]      final_delay;
  logic [XBAR_LATENCY-1:0][1:0] slot_delay;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_delay <= '0;
      last_delay <= '0;
      final_delay <= '0;
      slot_delay <= '0;
    end else begin
      first_delay <= {first_delay[XBAR_LATENCY-2:0], xbar_rd_en & request_first};
      last_delay <= {last_delay[XBAR_LATENCY-2:0], xbar_rd_en & request_last};
      final_delay <= {final_delay[XBAR_LATENCY-2:0], xbar_rd_en & request_final};
      slot_delay <= {slot_delay[XBAR_LATENCY-2:0], sample[1:0]};
    end
  end

  // orx sample of this cycle
  logic signed [ORX_W-1:0] y;

  assign y = obs_rd_data[ORX_W*slot_delay[XBAR_LATENCY-1] +: ORX_W];

  // lane control through the lane input rank and both multiply ranks
  localparam int LANE_DEPTH = 3;

  logic [LANE_DEPTH-1:0] valid_pipe;
  logic [LANE_DEPTH-1:0] first_pipe;
  logic [LANE_DEPTH-1:0] last_pipe;
  logic [LANE_DEPTH-1:0] final_pipe;
  logic                  acc_valid;
  logic                  acc_load;
  logic                  acc_add;
  logic                  flush;
  logic                  flush_final;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      final_pipe <= '0;
      flush <= 1'b0;
      flush_final <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[LANE_DEPTH-2:0], xbar_valid};
      first_pipe <= {first_pipe[LANE_DEPTH-2:0], first_delay[XBAR_LATENCY-1]};
      last_pipe <= {last_pipe[LANE_DEPTH-2:0], last_delay[XBAR_LATENCY-1]};
      final_pipe <= {final_pipe[LANE_DEPTH-2:0], final_delay[XBAR_LATENCY-1]};
      flush <= acc_valid & last_pipe[LANE_DEPTH-1];
      flush_final <= acc_valid & final_pipe[LANE_DEPTH-1];
    end
  end

  assign acc_valid = valid_pipe[LANE_DEPTH-1];
  assign acc_load = acc_valid & first_pipe[LANE_DEPTH-1];
  assign acc_add = acc_valid & ~first_pipe[LANE_DEPTH-1];

  // orx energy of the window, summed again in every pass
  logic signed [ORX_W-1:0]      y_q;
  logic signed [2*ORX_W-1:0]    y_square;
  logic [OBS_ENERGY_W-1:0]      obs_energy;

  always_ff @(posedge clk) begin
    y_q <= y;
  end

  brora_ls_mul #(.A_W(ORX_W), .B_W(ORX_W)) u_obs_square (
    .clk     (clk),
    .a       (y_q),
    .b       (y_q),
    .product (y_square)
  );

  always_ff @(posedge clk) begin
    if (acc_load) begin
      obs_energy <= OBS_ENERGY_W'(unsigned'(y_square));
    end else if (acc_add) begin
      obs_energy <= obs_energy + OBS_ENERGY_W'(unsigned'(y_square));
    end
  end

  // lag lanes
  localparam int ENERGY_W = 37;

  logic signed [CORR_W-1:0] lane_sum [LAG_LANES];
  logic [ENERGY_W-1:0]      lane_energy [LAG_LANES];

  for (genvar l = 0; l < LAG_LANES; l++) begin : g_lane
    brora_corr_lane #(.ENERGY_W(ENERGY_W)) u_lane (
      .clk      (clk),
      .x        (xbar_samples[l]),
      .y        (y),
      .acc_load (acc_load),
      .acc_add  (acc_add),
      .flush    (flush),
      .sum      (lane_sum[l]),
      .energy   (lane_energy[l])
    );
  end

  // lane results of a finished pass are ranked one lane every RANK_STEPS
  // cycles, in order of increasing lag, during the next pass. RANK_STEPS is
  // the rank unit's schedule, and LAG_LANES * RANK_STEPS must not exceed
  // the 64 cycles of a pass, which holds for 4 and 8 lanes but not 16.
  localparam int RANK_STEPS = 7;
  localparam int WAIT_W = $clog2(RANK_STEPS);

  logic              compare_run;
  logic [LANE_W-1:0] compare_lane;
  logic [WAIT_W-1:0] compare_wait;
  logic [LAG_W-1:0]  compare_base;
  logic              compare_final;
  logic [LAG_W-1:0]  flush_base;
  logic              pick;
  logic              pick_final;

  assign pick = compare_run & (compare_wait == '0);
  assign pick_final = compare_final & (compare_lane == LANE_W'(LAG_LANES - 1));

  always_ff @(posedge clk) begin
    if (clear) begin
      compare_run <= 1'b0;
      compare_lane <= '0;
      compare_wait <= '0;
      compare_base <= '0;
      compare_final <= 1'b0;
      flush_base <= '0;
    end else if (flush) begin
      compare_run <= 1'b1;
      compare_lane <= '0;
      compare_wait <= '0;
      compare_base <= flush_base;
      compare_final <= flush_final;
      flush_base <= flush_base + LAG_W'(LAG_LANES);
    end else if (compare_run) begin
      if (compare_wait == '0) begin
        compare_wait <= WAIT_W'(RANK_STEPS - 1);
        compare_lane <= compare_lane + 1'b1;
        if (compare_lane == LANE_W'(LAG_LANES - 1)) begin
          compare_run <= 1'b0;
        end
      end else begin
        compare_wait <= compare_wait - 1'b1;
      end
    end
  end

  // rank by correlation squared over reference energy
  logic                finish;
  logic                best_found;
  logic                best_unresolved;
  logic [LAG_W-1:0]    best_lag;
  logic [CORR_W-2:0]   best;

  brora_corr_rank #(.ENERGY_W(ENERGY_W)) u_rank (
    .clk         (clk),
    .clear       (clear),
    .pick        (pick),
    .pick_final  (pick_final),
    .pick_sum    (lane_sum[compare_lane]),
    .pick_energy (lane_energy[compare_lane]),
    .pick_lag    (compare_base + LAG_W'(compare_lane)),
    .obs_energy  (obs_energy),
    .finish      (finish),
    .found       (best_found),
    .unresolved  (best_unresolved),
    .lag         (best_lag),
    .magnitude   (best)
  );

  // results, held until the next search ends
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      found <= 1'b0;
      lag <= '0;
      peak <= '0;
    end else begin
      done <= finish;
      if (finish) begin
        found <= best_found & ~best_unresolved;
        lag <= best_lag;
        peak <= 32'(best >> 2);
      end
    end
  end

endmodule
