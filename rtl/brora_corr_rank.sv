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
  output logic                     finish,
  output logic                     found,
  output logic                     ambiguous,
  output logic [LAG_W-1:0]         lag,
  output logic [CORR_W-2:0]        magnitude
);

  localparam int MAG_W = CORR_W - 1;
  localparam int KEEP_W = 24;
  localparam int LEN_W = $clog2(ENERGY_W + 1);
  localparam int SHIFT_W = $clog2(ENERGY_W - KEEP_W + 1);
  localparam int SQUARE_W = 2 * KEEP_W;
  localparam int RANK_W = 3 * KEEP_W;
  localparam int STEPS = 7;

  function automatic logic [LEN_W-1:0] bit_length(input logic [ENERGY_W-1:0] value);
    logic [LEN_W-1:0] length;
    length = '0;
    for (int i = 0; i < ENERGY_W; i++) begin
      if (value[i]) begin
        length = LEN_W'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [SHIFT_W-1:0] excess(input logic [LEN_W-1:0] a, input logic [LEN_W-1:0] b);
    logic [LEN_W-1:0] longest;
    longest = (a > b) ? a : b;
    return (longest > LEN_W'(KEEP_W)) ? SHIFT_W'(longest - LEN_W'(KEEP_W)) : '0;
  endfunction

  // magnitude of the picked lane
  logic                  mag_valid;
  logic                  mag_final;
  logic [MAG_W-1:0]      mag;
  logic [ENERGY_W-1:0]   mag_energy;
  logic [LEN_W-1:0]      mag_energy_length;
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
      mag_energy_length <= bit_length(pick_energy);
      mag_lag <= pick_lag;
    end
  end

  // best lag so far
  logic [MAG_W-1:0]    best_mag;
  logic [LEN_W-1:0]    best_length;
  logic [ENERGY_W-1:0] best_energy;
  logic [LEN_W-1:0]    best_energy_length;

  // after the last lag the best lag runs through the rival's multiplier once
  // more as the candidate, for the margin test
  logic check_load;
  logic checking;
  logic load;

  assign load = mag_valid | check_load;

  // candidate lag, held through its compare
  logic                  cand_final;
  logic [MAG_W-1:0]      cand_mag;
  logic [LEN_W-1:0]      cand_length;
  logic [ENERGY_W-1:0]   cand_energy;
  logic [LEN_W-1:0]      cand_energy_length;
  logic [LAG_W-1:0]      cand_lag;
  logic [STEPS-1:0]      step;

  always_ff @(posedge clk) begin
    if (clear) begin
      step <= '0;
      cand_final <= 1'b0;
      check_load <= 1'b0;
      checking <= 1'b0;
    end else begin
      step <= {step[STEPS-2:0], load};
      check_load <= step[STEPS-1] & cand_final & ~checking;
      if (mag_valid) begin
        cand_final <= mag_final;
      end else if (check_load) begin
        cand_final <= 1'b0;
      end
      if (check_load) begin
        checking <= 1'b1;
      end else if (step[STEPS-1]) begin
        checking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mag_valid) begin
      cand_mag <= mag;
      cand_length <= bit_length(ENERGY_W'(mag));
      cand_energy <= mag_energy;
      cand_energy_length <= mag_energy_length;
      cand_lag <= mag_lag;
    end else if (check_load) begin
      cand_mag <= best_mag;
      cand_length <= best_length;
      cand_energy <= best_energy;
      cand_energy_length <= best_energy_length;
      cand_lag <= lag;
    end
  end

  // both pairs cut to 24 significant bits
  logic [SHIFT_W-1:0] corr_shift;
  logic [SHIFT_W-1:0] energy_shift;
  logic [KEEP_W-1:0]  best_corr_kept;
  logic [KEEP_W-1:0]  cand_energy_kept;
  logic [KEEP_W-1:0]  best_energy_kept;

  assign corr_shift = excess(cand_length, best_length);
  assign energy_shift = excess(cand_energy_length, best_energy_length);

  always_ff @(posedge clk) begin
    if (step[0]) begin
      best_corr_kept <= KEEP_W'(best_mag >> corr_shift);
      cand_energy_kept <= KEEP_W'(cand_energy >> energy_shift);
      best_energy_kept <= KEEP_W'(best_energy >> energy_shift);
    end
  end

  // one multiplier, four products: each square, then each square times
  // the other lag's energy. The multiplier input takes no select, because
  // one does not fit the period in front of the booth rows. Instead
  // operand_b is zero in the two cycles before the squares, so that the
  // multiplier output is zero while they are formed, and operand_square is
  // zero while the output is fed back.
  logic [KEEP_W-1:0]                 operand_b;
  logic [KEEP_W-1:0]                 operand_square;
  logic [SQUARE_W-1:0]               operand_a;
  logic signed [SQUARE_W+KEEP_W+1:0] product;

  always_ff @(posedge clk) begin
    if (clear) begin
      operand_b <= '0;
      operand_square <= '0;
    end else begin
      if (step[0]) begin
        operand_b <= KEEP_W'(cand_mag >> corr_shift);
        operand_square <= KEEP_W'(cand_mag >> corr_shift);
      end else if (step[1]) begin
        operand_b <= best_corr_kept;
        operand_square <= best_corr_kept;
      end else if (step[2]) begin
        operand_b <= best_energy_kept;
        operand_square <= '0;
      end else if (step[3]) begin
        operand_b <= cand_energy_kept;
        operand_square <= '0;
      end else begin
        operand_b <= '0;
        operand_square <= '0;
      end
    end
  end

  assign operand_a = product[SQUARE_W-1:0] | SQUARE_W'(operand_square);

  brora_ls_mul #(.A_W(SQUARE_W + 1), .B_W(KEEP_W + 1)) u_mul (
    .clk     (clk),
    .a       ({1'b0, operand_a}),
    .b       ({1'b0, operand_b}),
    .product (product)
  );

  // candidate rank, held while the best lag's rank leaves the multiplier
  logic [RANK_W-1:0] cand_rank;

  always_ff @(posedge clk) begin
    if (step[5]) begin
      cand_rank <= product[RANK_W-1:0];
    end
  end

  // rival: the best lag of another DAC phase than the best lag's
  logic                rival_found;
  logic [MAG_W-1:0]    rival_mag;
  logic [LEN_W-1:0]    rival_length;
  logic [ENERGY_W-1:0] rival_energy;
  logic [LEN_W-1:0]    rival_energy_length;

  // the candidate against the rival, the same steps in a second multiplier
  logic [SHIFT_W-1:0] rival_corr_shift;
  logic [SHIFT_W-1:0] rival_energy_shift;
  logic [KEEP_W-1:0]  rival_corr_kept;
  logic [KEEP_W-1:0]  rival_cand_energy_kept;
  logic [KEEP_W-1:0]  rival_energy_kept;

  assign rival_corr_shift = excess(cand_length, rival_length);
  assign rival_energy_shift = excess(cand_energy_length, rival_energy_length);

  always_ff @(posedge clk) begin
    if (step[0]) begin
      rival_corr_kept <= KEEP_W'(rival_mag >> rival_corr_shift);
      rival_cand_energy_kept <= KEEP_W'(cand_energy >> rival_energy_shift);
      rival_energy_kept <= KEEP_W'(rival_energy >> rival_energy_shift);
    end
  end

  logic [KEEP_W-1:0]                 rival_operand_b;
  logic [KEEP_W-1:0]                 rival_operand_square;
  logic [SQUARE_W-1:0]               rival_operand_a;
  logic signed [SQUARE_W+KEEP_W+1:0] rival_product;

  always_ff @(posedge clk) begin
    if (clear) begin
      rival_operand_b <= '0;
      rival_operand_square <= '0;
    end else begin
      if (step[0]) begin
        rival_operand_b <= KEEP_W'(cand_mag >> rival_corr_shift);
        rival_operand_square <= KEEP_W'(cand_mag >> rival_corr_shift);
      end else if (step[1]) begin
        rival_operand_b <= rival_corr_kept;
        rival_operand_square <= rival_corr_kept;
      end else if (step[2]) begin
        rival_operand_b <= rival_energy_kept;
        rival_operand_square <= '0;
      end else if (step[3]) begin
        rival_operand_b <= rival_cand_energy_kept;
        rival_operand_square <= '0;
      end else begin
        rival_operand_b <= '0;
        rival_operand_square <= '0;
      end
    end
  end

  assign rival_operand_a = rival_product[SQUARE_W-1:0] | SQUARE_W'(rival_operand_square);

  brora_ls_mul #(.A_W(SQUARE_W + 1), .B_W(KEEP_W + 1)) u_rival_mul (
    .clk     (clk),
    .a       ({1'b0, rival_operand_a}),
    .b       ({1'b0, rival_operand_b}),
    .product (rival_product)
  );

  // the candidate's rank against the rival, and fifteen times it for the
  // margin test, so that step 6 holds a single compare
  logic [RANK_W-1:0] rival_cand_rank;
  logic [RANK_W+3:0] rival_cand_rank_15;

  always_ff @(posedge clk) begin
    if (step[5]) begin
      rival_cand_rank <= rival_product[RANK_W-1:0];
      rival_cand_rank_15 <= {rival_product[RANK_W-1:0], 4'd0} - (RANK_W + 4)'(rival_product[RANK_W-1:0]);
    end
  end

  // a later lag replaces the best only when it ranks strictly higher
  logic beats;
  logic beats_rival;
  logic near;
  logic other_phase;
  logic decide;
  logic replace;
  logic take_rival;

  assign beats = cand_rank > product[RANK_W-1:0];
  assign beats_rival = rival_cand_rank > rival_product[RANK_W-1:0];
  assign near = {rival_product[RANK_W-1:0], 4'd0} >= rival_cand_rank_15;
  assign other_phase = cand_lag[1:0] != lag[1:0];
  assign decide = step[6] & ~checking & (cand_mag != '0);
  assign replace = decide & (~found | beats);
  assign take_rival = decide & found & ~beats & other_phase & (~rival_found | beats_rival);

  always_ff @(posedge clk) begin
    if (clear) begin
      found <= 1'b0;
      lag <= '0;
      best_mag <= '0;
      best_length <= '0;
      best_energy <= '0;
      best_energy_length <= '0;
      finish <= 1'b0;
    end else begin
      if (replace) begin
        found <= 1'b1;
        lag <= cand_lag;
        best_mag <= cand_mag;
        best_length <= cand_length;
        best_energy <= cand_energy;
        best_energy_length <= cand_energy_length;
      end
      finish <= step[6] & checking;
    end
  end

  // a replaced best of another phase becomes the rival
  always_ff @(posedge clk) begin
    if (clear) begin
      rival_found <= 1'b0;
      rival_mag <= '0;
      rival_length <= '0;
      rival_energy <= '0;
      rival_energy_length <= '0;
      ambiguous <= 1'b0;
    end else begin
      if (replace & found & other_phase) begin
        rival_found <= 1'b1;
        rival_mag <= best_mag;
        rival_length <= best_length;
        rival_energy <= best_energy;
        rival_energy_length <= best_energy_length;
      end else if (take_rival) begin
        rival_found <= 1'b1;
        rival_mag <= cand_mag;
        rival_length <= cand_length;
        rival_energy <= cand_energy;
        rival_energy_length <= cand_energy_length;
      end
      if (step[6] & checking) begin
        ambiguous <= rival_found & near;
      end
    end
  end

  assign magnitude = best_mag;

endmodule
