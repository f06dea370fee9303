module brora_corr_log #(
  parameter int IN_W = 37
) (
  input  logic                     clk,
  input  logic [IN_W-1:0]          value,
  output logic [$clog2(IN_W)+15:0] result
);

  localparam int EXP_W = $clog2(IN_W);
  localparam int LOG_W = EXP_W + 16;

  // base(i) = round(2^16 log2(1 + i/64)) and slope(i) = base(i + 1) - base(i),
  // printed by scripts/log2_table.py
  function automatic logic [15:0] table_base(input logic [5:0] index);
    case (index)
      6'd0: table_base = 16'd0;
      6'd1: table_base = 16'd1466;
      6'd2: table_base = 16'd2909;
      6'd3: table_base = 16'd4331;
      6'd4: table_base = 16'd5732;
      6'd5: table_base = 16'd7112;
      6'd6: table_base = 16'd8473;
      6'd7: table_base = 16'd9814;
      6'd8: table_base = 16'd11136;
      6'd9: table_base = 16'd12440;
      6'd10: table_base = 16'd13727;
      6'd11: table_base = 16'd14996;
      6'd12: table_base = 16'd16248;
      6'd13: table_base = 16'd17484;
      6'd14: table_base = 16'd18704;
      6'd15: table_base = 16'd19909;
      6'd16: table_base = 16'd21098;
      6'd17: table_base = 16'd22272;
      6'd18: table_base = 16'd23433;
      6'd19: table_base = 16'd24579;
      6'd20: table_base = 16'd25711;
      6'd21: table_base = 16'd26830;
      6'd22: table_base = 16'd27936;
      6'd23: table_base = 16'd29029;
      6'd24: table_base = 16'd30109;
      6'd25: table_base = 16'd31178;
      6'd26: table_base = 16'd32234;
      6'd27: table_base = 16'd33279;
      6'd28: table_base = 16'd34312;
      6'd29: table_base = 16'd35334;
      6'd30: table_base = 16'd36346;
      6'd31: table_base = 16'd37346;
      6'd32: table_base = 16'd38336;
      6'd33: table_base = 16'd39316;
      6'd34: table_base = 16'd40286;
      6'd35: table_base = 16'd41246;
      6'd36: table_base = 16'd42196;
      6'd37: table_base = 16'd43137;
      6'd38: table_base = 16'd44068;
      6'd39: table_base = 16'd44990;
      6'd40: table_base = 16'd45904;
      6'd41: table_base = 16'd46809;
      6'd42: table_base = 16'd47705;
      6'd43: table_base = 16'd48593;
      6'd44: table_base = 16'd49472;
      6'd45: table_base = 16'd50344;
      6'd46: table_base = 16'd51207;
      6'd47: table_base = 16'd52063;
      6'd48: table_base = 16'd52911;
      6'd49: table_base = 16'd53751;
      6'd50: table_base = 16'd54584;
      6'd51: table_base = 16'd55410;
      6'd52: table_base = 16'd56229;
      6'd53: table_base = 16'd57040;
      6'd54: table_base = 16'd57845;
      6'd55: table_base = 16'd58643;
      6'd56: table_base = 16'd59434;
      6'd57: table_base = 16'd60219;
      6'd58: table_base = 16'd60997;
      6'd59: table_base = 16'd61769;
      6'd60: table_base = 16'd62534;
      6'd61: table_base = 16'd63294;
      6'd62: table_base = 16'd64047;
      6'd63: table_base = 16'd64794;
      default: table_base = '0;
    endcase
  endfunction

  function automatic logic [10:0] table_slope(input logic [5:0] index);
    case (index)
      6'd0: table_slope = 11'd1466;
      6'd1: table_slope = 11'd1443;
      6'd2: table_slope = 11'd1422;
      6'd3: table_slope = 11'd1401;
      6'd4: table_slope = 11'd1380;
      6'd5: table_slope = 11'd1361;
      6'd6: table_slope = 11'd1341;
      6'd7: table_slope = 11'd1322;
      6'd8: table_slope = 11'd1304;
      6'd9: table_slope = 11'd1287;
      6'd10: table_slope = 11'd1269;
      6'd11: table_slope = 11'd1252;
      6'd12: table_slope = 11'd1236;
      6'd13: table_slope = 11'd1220;
      6'd14: table_slope = 11'd1205;
      6'd15: table_slope = 11'd1189;
      6'd16: table_slope = 11'd1174;
      6'd17: table_slope = 11'd1161;
      6'd18: table_slope = 11'd1146;
      6'd19: table_slope = 11'd1132;
      6'd20: table_slope = 11'd1119;
      6'd21: table_slope = 11'd1106;
      6'd22: table_slope = 11'd1093;
      6'd23: table_slope = 11'd1080;
      6'd24: table_slope = 11'd1069;
      6'd25: table_slope = 11'd1056;
      6'd26: table_slope = 11'd1045;
      6'd27: table_slope = 11'd1033;
      6'd28: table_slope = 11'd1022;
      6'd29: table_slope = 11'd1012;
      6'd30: table_slope = 11'd1000;
      6'd31: table_slope = 11'd990;
      6'd32: table_slope = 11'd980;
      6'd33: table_slope = 11'd970;
      6'd34: table_slope = 11'd960;
      6'd35: table_slope = 11'd950;
      6'd36: table_slope = 11'd941;
      6'd37: table_slope = 11'd931;
      6'd38: table_slope = 11'd922;
      6'd39: table_slope = 11'd914;
      6'd40: table_slope = 11'd905;
      6'd41: table_slope = 11'd896;
      6'd42: table_slope = 11'd888;
      6'd43: table_slope = 11'd879;
      6'd44: table_slope = 11'd872;
      6'd45: table_slope = 11'd863;
      6'd46: table_slope = 11'd856;
      6'd47: table_slope = 11'd848;
      6'd48: table_slope = 11'd840;
      6'd49: table_slope = 11'd833;
      6'd50: table_slope = 11'd826;
      6'd51: table_slope = 11'd819;
      6'd52: table_slope = 11'd811;
      6'd53: table_slope = 11'd805;
      6'd54: table_slope = 11'd798;
      6'd55: table_slope = 11'd791;
      6'd56: table_slope = 11'd785;
      6'd57: table_slope = 11'd778;
      6'd58: table_slope = 11'd772;
      6'd59: table_slope = 11'd765;
      6'd60: table_slope = 11'd760;
      6'd61: table_slope = 11'd753;
      6'd62: table_slope = 11'd747;
      6'd63: table_slope = 11'd742;
      default: table_slope = '0;
    endcase
  endfunction

  // input, leading one, alignment, table, sum: one rank each
  logic [IN_W-1:0]  value_q;
  logic [EXP_W-1:0] exponent;

  always_ff @(posedge clk) begin
    value_q <= value;
  end

  always_comb begin
    exponent = '0;
    for (int i = 0; i < IN_W; i++) begin
      if (value_q[i]) begin
        exponent = EXP_W'(i);
      end
    end
  end

  logic [IN_W-1:0]  value_q2;
  logic [EXP_W-1:0] exponent_q;

  always_ff @(posedge clk) begin
    value_q2 <= value_q;
    exponent_q <= exponent;
  end

  // the 16 bits below the leading one, zeros where the value is shorter
  logic [IN_W-1:0]  aligned;
  logic [5:0]       index_q;
  logic [9:0]       rest_q;
  logic [EXP_W-1:0] exponent_q2;

  assign aligned = value_q2 << (EXP_W'(IN_W - 1) - exponent_q);

  always_ff @(posedge clk) begin
    index_q <= aligned[IN_W-2 -: 6];
    rest_q <= aligned[IN_W-8 -: 10];
    exponent_q2 <= exponent_q;
  end

  // linear between the table points
  logic [15:0]      base_q;
  logic [20:0]      step_q;
  logic [EXP_W-1:0] exponent_q3;

  always_ff @(posedge clk) begin
    base_q <= table_base(index_q);
    step_q <= table_slope(index_q) * rest_q;
    exponent_q3 <= exponent_q2;
  end

  always_ff @(posedge clk) begin
    result <= {exponent_q3, 16'd0} + LOG_W'(base_q) + LOG_W'(step_q[20:10]);
  end

endmodule
