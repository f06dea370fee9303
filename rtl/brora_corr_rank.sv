module brora_corr_rank
  import brora_pkg::*;
#(
  parameter int ENERGY_W = 37
) (
  input  logic                     clk,
  input  logic                     clear,
  input  logic                     pick,
  input  logic                     pick_final,
  input  logic signed [CORR_W-1:0] pick_sum,
  input  logic [ENERGY_W-1:0]      pick_energy,
  input  logic [LAG_W-1:0]         pick_lag,
  input  logic [OBS_ENERGY_W-1:0]  obs_energy,
  output logic                     finish,
  output logic                     found,
  output logic                     unresolved,
  output logic [LAG_W-1:0]         lag,
  output logic [CORR_W-2:0]        magnitude
);

  localparam int MAG_W = CORR_W - 1;
  localparam int LOG_W = $clog2(ENERGY_W) + 16;
  localparam int SCORE_W = LOG_W + 3;
  localparam int CLASSES = 4;

  // 2^-16 units: the winner's shortfall from a perfect fit is counted as at
  // least 2^-10, and the winner must reach half the orx energy
  localparam logic signed [SCORE_W-1:0] LEAST_SHORTFALL = SCORE_W'(64);
  localparam logic signed [SCORE_W-1:0] HALF = SCORE_W'(65536);

  // magnitude of the picked lane
  logic                  mag_valid;
  logic                  mag_final;
  logic [MAG_W-1:0]      mag;
  logic [ENERGY_W-1:0]   mag_energy;
  logic [LAG_W-1:0]      mag_lag;
  logic [MAG_W-1:0]      negated;

  assign negated = MAG_W'(-pick_sum);

  always_ff @(posedge clk) begin
    if (clear) begin
      mag_valid <= 1'b0;
      mag_final <= 1'b0;
    end else begin
      mag_valid <= pick;
      mag_final <= pick & pick_final;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      mag <= pick_sum[CORR_W-1] ? negated : pick_sum[MAG_W-1:0];
      mag_energy <= pick_energy;
      mag_lag <= pick_lag;
    end
  end

  // steps of a lane: log2 |C| and log2 E through one log unit of five
  // ranks, then the score 2 log2 |C| - log2 E, then the compare. Lanes come
  // seven cycles apart, and each keeps its own copy of what the compare needs
  localparam int STEPS = 7;

  logic [STEPS-1:0]    step;
  logic [MAG_W-1:0]    cand_mag;
  logic [LAG_W-1:0]    cand_lag;
  logic                cand_final;

  always_ff @(posedge clk) begin
    if (clear) begin
      step <= '0;
      cand_final <= 1'b0;
    end else begin
      step <= {step[STEPS-2:0], mag_valid};
      if (mag_valid) begin
        cand_final <= mag_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mag_valid) begin
      cand_mag <= mag;
      cand_lag <= mag_lag;
    end
  end

  // after the last lane the log unit takes the orx energy and holds it
  logic                end_busy;
  logic [ENERGY_W-1:0] log_value;
  logic [LOG_W-1:0]    log_result;

  always_comb begin
    if (end_busy) begin
      log_value = ENERGY_W'(obs_energy);
    end else if (step[0]) begin
      log_value = mag_energy;
    end else begin
      log_value = ENERGY_W'(mag);
    end
  end

  brora_corr_log #(.IN_W(ENERGY_W)) u_log (
    .clk    (clk),
    .value  (log_value),
    .result (log_result)
  );

  logic [LOG_W-1:0]          log_corr;
  logic signed [SCORE_W-1:0] score;

  always_ff @(posedge clk) begin
    if (step[4]) begin
      log_corr <= log_result;
    end
    if (step[5]) begin
      score <= SCORE_W'({log_corr, 1'b0}) - SCORE_W'(log_result);
    end
  end

  // best lag of each DAC phase class (lag modulo 4), and the winner, the
  // best of all lags. A lane replaces a best only when it scores strictly
  // higher, so of equal scores the smallest lag stays
  logic                      decide;
  logic [1:0]                lane_class;
  logic [CLASSES-1:0]        class_valid;
  logic signed [SCORE_W-1:0] class_score [CLASSES];
  logic [LAG_W-1:0]          class_lag [CLASSES];
  logic                      winner_valid;
  logic [1:0]                winner;
  logic signed [SCORE_W-1:0] winner_score;
  logic [LAG_W-1:0]          winner_lag;
  logic [MAG_W-1:0]          winner_mag;

  assign decide = step[6] & (cand_mag != '0);
  assign lane_class = cand_lag[1:0];

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    always_ff @(posedge clk) begin
      if (clear) begin
        class_valid[c] <= 1'b0;
      end else if (decide && lane_class == 2'(c) && (!class_valid[c] || score > class_score[c])) begin
        class_valid[c] <= 1'b1;
        class_score[c] <= score;
        class_lag[c] <= cand_lag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      winner_valid <= 1'b0;
      winner <= '0;
      winner_score <= '0;
      winner_lag <= '0;
      winner_mag <= '0;
    end else if (decide && (!winner_valid || score > winner_score)) begin
      winner_valid <= 1'b1;
      winner <= lane_class;
      winner_score <= score;
      winner_lag <= cand_lag;
      winner_mag <= cand_mag;
    end
  end

  // after the last lane: the rival is the best class best of another class
  // than the winner's, of equal scores the smaller lag, one class a cycle,
  // while log2 of the orx energy leaves the log unit
  localparam int END_STEPS = 7;

  logic [END_STEPS-1:0]      end_step;
  logic [1:0]                scan_class;
  logic                      rival_valid;
  logic signed [SCORE_W-1:0] rival_score;
  logic [LAG_W-1:0]          rival_lag;
  logic                      scan_takes;

  assign end_busy = end_step != '0;
  assign scan_class = (end_step[1] ? 2'd1 : 2'd0) | (end_step[2] ? 2'd2 : 2'd0) | (end_step[3] ? 2'd3 : 2'd0);
  assign scan_takes = class_valid[scan_class] && scan_class != winner
                      && (!rival_valid || class_score[scan_class] > rival_score
                          || (class_score[scan_class] == rival_score && class_lag[scan_class] < rival_lag));

  always_ff @(posedge clk) begin
    if (clear) begin
      end_step <= '0;
      rival_valid <= 1'b0;
      rival_score <= '0;
      rival_lag <= '0;
    end else begin
      end_step <= {end_step[END_STEPS-2:0], step[6] & cand_final};
      if (end_step[3:0] != '0 && scan_takes) begin
        rival_valid <= 1'b1;
        rival_score <= class_score[scan_class];
        rival_lag <= class_lag[scan_class];
      end
    end
  end

  // the lag is unresolved when the winner explains less than half of the
  // orx energy, or when the rival scores within four times the winner's
  // shortfall from a perfect fit, all in log2
  logic signed [SCORE_W-1:0] shortfall;
  logic signed [SCORE_W-1:0] counted_shortfall;
  logic signed [SCORE_W-1:0] gap;
  logic                      low_fit;
  logic                      rival_close;

  always_ff @(posedge clk) begin
    if (end_step[5]) begin
      shortfall <= SCORE_W'(log_result) - winner_score;
      gap <= winner_score - rival_score;
    end
  end

  assign counted_shortfall = (shortfall > LEAST_SHORTFALL) ? shortfall : LEAST_SHORTFALL;
  assign low_fit = shortfall > HALF;
  assign rival_close = rival_valid & (gap <= (counted_shortfall <<< 2));

  always_ff @(posedge clk) begin
    if (clear) begin
      unresolved <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= end_step[6];
      if (end_step[6]) begin
        unresolved <= winner_valid & (low_fit | rival_close);
      end
    end
  end

  assign found = winner_valid;
  assign lag = winner_lag;
  assign magnitude = winner_mag;

endmodule
