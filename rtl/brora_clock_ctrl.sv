module brora_clock_ctrl (
  input  logic clk_f1,
  input  logic clk_f2,
  input  logic orx_clk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_core,
  input  logic sel_f2,
  output logic core_clk,
  output logic aclk,
  output logic orx_root
);

  // clk_f1-side leaf, on clk_f2 in test mode
  logic f1_leaf;

  brora_clock_mux u_f1_leaf_mux (
    .clk0    (clk_f1),
    .clk1    (clk_f2),
    .sel     (test_mode),
    .clk_out (f1_leaf)
  );

  // resets in each pin domain
  logic rst_f1;
  logic rst_f2;

  brora_reset_sync u_rst_f1 (
    .clk       (f1_leaf),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_f1)
  );

  brora_reset_sync u_rst_f2 (
    .clk       (clk_f2),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_f2)
  );

  // select and handshake synchronizers
  logic sel_f2_at_f1;
  logic sel_f2_at_f2;
  logic f1_release;
  logic f1_release_at_f2;
  logic f2_ack;
  logic f2_ack_at_f1;

  brora_sync u_sel_f1 (
    .clk (f1_leaf),
    .d   (sel_f2),
    .q   (sel_f2_at_f1)
  );

  brora_sync u_sel_f2 (
    .clk (clk_f2),
    .d   (sel_f2),
    .q   (sel_f2_at_f2)
  );

  brora_sync u_release_f2 (
    .clk (clk_f2),
    .d   (f1_release),
    .q   (f1_release_at_f2)
  );

  brora_sync u_ack_f1 (
    .clk (f1_leaf),
    .d   (f2_ack),
    .q   (f2_ack_at_f1)
  );

  logic rst_f2_at_f1;

  brora_sync u_rst_f2_f1 (
    .clk (f1_leaf),
    .d   (rst_f2),
    .q   (rst_f2_at_f1)
  );

  // clk_f1 side
  // F1 hands the clock over with a four-phase handshake: it raises f1_release
  // only after its own enable is off, and lowers it only after clk_f2 has
  // acknowledged. F1 switches on again only once the acknowledge has fallen, so
  // that a select or reset change in mid-switch cannot enable both sources.
  logic want_f2_at_f1;
  logic en_f1;
  logic release_next;

  assign want_f2_at_f1 = sel_f2_at_f1 & ~rst_f1;

  // once F1 sees the F2 side in reset, the F2 gate is already closed, so the
  // release drops at once; this also clears the handshake from any power-up
  // state, which the handshake alone never does in four-state simulation
  always_comb begin
    if (rst_f1 & rst_f2_at_f1) begin
      release_next = 1'b0;
    end else if (f1_release) begin
      release_next = want_f2_at_f1 | ~f2_ack_at_f1;
    end else begin
      release_next = want_f2_at_f1 & ~en_f1 & ~f2_ack_at_f1;
    end
  end

  always_ff @(posedge f1_leaf) begin
    if (release_next) begin
      f1_release <= 1'b1;
    end else begin
      f1_release <= 1'b0;
    end
    en_f1 <= ~want_f2_at_f1 & ~f1_release & ~f2_ack_at_f1;
  end

  // clk_f2 side
  logic en_f2;

  always_ff @(posedge clk_f2) begin
    f2_ack <= f1_release_at_f2;
    en_f2 <= f1_release_at_f2 & sel_f2_at_f2 & ~rst_f2;
  end

  // source gates and the merge
  logic gclk_f1;
  logic gclk_f2;
  logic en_f1_gate;

  assign en_f1_gate = en_f1 & ~test_mode;

  brora_clock_gate u_gate_f1 (
    .clk     (clk_f1),
    .en      (en_f1_gate),
    .test_en (1'b0),
    .gclk    (gclk_f1)
  );

  brora_clock_gate u_gate_f2 (
    .clk     (clk_f2),
    .en      (en_f2),
    .test_en (test_mode),
    .gclk    (gclk_f2)
  );

  brora_clock_or u_core_or (
    .clk0    (gclk_f1),
    .clk1    (gclk_f2),
    .clk_out (core_clk)
  );

  // aclk divider
  // cleared only in the first cycle of rst_core, so that it skips one rise at
  // most and aclk keeps running through reset
  logic rst_core_q;
  logic aclk_div;

  always_ff @(posedge core_clk) begin
    rst_core_q <= rst_core;
  end

  always_ff @(posedge core_clk) begin
    if (rst_core_q) begin
      aclk_div <= ~aclk_div;
    end else if (rst_core) begin
      aclk_div <= 1'b0;
    end else begin
      aclk_div <= ~aclk_div;
    end
  end

  // test muxes at the aclk and orx_clk roots
  brora_clock_mux u_aclk_mux (
    .clk0    (aclk_div),
    .clk1    (clk_f2),
    .sel     (test_mode),
    .clk_out (aclk)
  );

  brora_clock_mux u_orx_mux (
    .clk0    (orx_clk),
    .clk1    (clk_f2),
    .sel     (test_mode),
    .clk_out (orx_root)
  );

endmodule
