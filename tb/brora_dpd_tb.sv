`timescale 1ns/1ps

module brora_dpd_tb;
  import brora_pkg::*;

  // register map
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
  localparam logic [11:0] A_REF_DATA = 12'h034;
  localparam logic [11:0] A_OBS_ADDR = 12'h044;
  localparam logic [11:0] A_OBS_DATA = 12'h048;
  localparam logic [11:0] A_REVISION = 12'h050;
  localparam logic [11:0] A_ACTIVE = 12'h100;
  localparam logic [11:0] A_SHADOW = 12'h200;
  localparam logic [11:0] A_FIT = 12'h300;

  // base 2, metal 0
  localparam logic [31:0] REVISION = 32'h0000_0200;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int MAX_STEPS = 200000;
  localparam int MAX_ORX = 50000;
  localparam int NEVER = 1 << 30;
  localparam int UPDATE_BOUND = 6000 + 96000 / LAG_LANES;
  localparam int UPDATE_LIMIT = UPDATE_BOUND + 4000;

  // a quarter of the 40-bit range of the least-squares sums
  localparam longint SUMS_LARGE = longint'(1) <<< 37;

  // ports
  logic clk_f1 = 1'b0;
  logic clk_f2 = 1'b0;
  logic orx_clk = 1'b0;
  logic [127:0] in_data = '0;
  logic in_valid = 1'b0;
  logic [127:0] out_data;
  logic out_valid;
  logic [47:0] obs_data = '0;
  logic obs_valid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic irq;
  logic axi_aclk;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_orx_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  brora_dpd dut (
    .clk_f1        (clk_f1),
    .clk_f2        (clk_f2),
    .orx_clk       (orx_clk),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .obs_data      (obs_data),
    .obs_valid     (obs_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .axi_aclk      (axi_aclk),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_orx_n     (rst_orx_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "brora_tb_model.svh"

  // run control
  string test_name = "workload";
  int errors = 0;
  int max_errors = 8;
  real watchdog_us = 100.0;
  bit finished = 0;

  // through a real variable, since a cast of the product loses the fraction
  function automatic longint now_ps();
    real t;
    t = $realtime;
    t = t * 1000.0;
    return longint'(t);
  endfunction

  function automatic void fail(input string msg);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, msg);
    if (errors >= max_errors && !finished) begin
      finished = 1;
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic void set_watchdog(input int updates, input int other_cycles);
    watchdog_us = 20.0 + (updates * UPDATE_LIMIT + other_cycles) * 1.2 * 1.3 / 1000.0;
  endfunction

  function automatic void note(input string msg);
    $display("note at %0.3f ns: %s", $realtime, msg);
  endfunction

  int unsigned rng_signal = 32'h2545F491;
  int unsigned rng_test = 32'h9E3779B9;

  function automatic int unsigned rnd_signal();
    rng_signal ^= rng_signal << 13;
    rng_signal ^= rng_signal >> 17;
    rng_signal ^= rng_signal << 5;
    return rng_signal;
  endfunction

  function automatic int unsigned rnd();
    rng_test ^= rng_test << 13;
    rng_test ^= rng_test >> 17;
    rng_test ^= rng_test << 5;
    return rng_test;
  endfunction

  function automatic int rnd_range(input int lo, input int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // clocks
  real f1_period_ns = 0.90422;
  int f1_half_ps = 452;
  int f2_half_ps = 581;
  int orx_half_ps = 2034;
  real f1_half_ns = 0.452;
  real f2_half_ns = 0.581;
  real orx_half_ns = 2.034;

  initial begin
    void'($value$plusargs("period_ns=%f", f1_period_ns));
    f1_half_ps = int'(f1_period_ns * 500.0);
    f1_half_ns = f1_half_ps / 1000.0;
    f2_half_ns = f2_half_ps / 1000.0;
    orx_half_ns = orx_half_ps / 1000.0;
    #0.2;
    forever begin
      #(f1_half_ns) clk_f1 = ~clk_f1;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(f2_half_ns) clk_f2 = ~clk_f2;
    end
  end

  initial begin
    #0.71;
    forever begin
      #(orx_half_ns) orx_clk = ~orx_clk;
    end
  end

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0 && !finished) begin
        finished = 1;
        errors++;
        $display("ERROR at %0.3f ns: watchdog, test %s did not finish", $realtime, test_name);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // stream records, indexed by core step
  logic [127:0] in_word [MAX_STEPS];
  logic in_ok [MAX_STEPS];
  logic [127:0] out_word [MAX_STEPS];
  logic out_ok [MAX_STEPS];
  longint step_time [MAX_STEPS];
  int step = 0;
  bit stream_on = 0;
  event step_ev;

  // generator settings
  int gen_mode = 0;
  int invalid_permille = 0;
  int marker_every = 0;
  bit sustain = 0;
  int invalid_run = 0;
  int fir_w [6];
  longint gen_n = 0;
  real tone_freq = 0.2913;
  real tone_phase = 0.4;
  real tone_amp = 26000.0;
  int tone_noise = 24000;
  int white_amp = 400;

  // carriers at a quarter and a tenth of the DAC rate; the quarter-rate
  // envelope grows from carrier_origin and saturates at 16 bits
  longint carrier_origin = 0;
  real carrier_amp = 3000.0;
  real carrier_slope = 0.001;
  real carrier_phase = 0.0;

  // quarter-rate carrier burst: the envelope rises from burst_low at burst_start
  // to burst_high at burst_peak and is back at burst_low burst_fall samples later.
  // the dither keeps every capture word distinct, so that both captures can be
  // found in the bench records
  longint gen_p = 0;
  longint burst_start = longint'(1) <<< 40;
  longint burst_peak = longint'(1) <<< 40;
  int burst_fall = 4;
  real burst_low = 1000.0;
  real burst_high = 24000.0;
  int burst_dither = 32;

  function automatic real burst_envelope(input longint p);
    if (p <= burst_start || p >= burst_peak + burst_fall) return burst_low;
    if (p <= burst_peak) return burst_low + (burst_high - burst_low) * real'(p - burst_start) / real'(burst_peak - burst_start);
    return burst_high - (burst_high - burst_low) * real'(p - burst_peak) / real'(burst_fall);
  endfunction

  // rounded, with a random -1, 0 or +1
  function automatic int carrier_sample(input real v);
    int acc;
    acc = int'($floor(v + 0.5)) + int'(rnd_signal() % 3) - 1;
    if (acc > 32767) acc = 32767;
    if (acc < -32768) acc = -32768;
    return acc;
  endfunction

  function automatic int gen_sample();
    int acc;
    real v;
    real n;
    gen_n++;
    if (gen_mode == 2) begin
      v = 0.7071067811865476 * burst_envelope(gen_p);
      if (gen_p % 4 == 1 || gen_p % 4 == 2) v = -v;
      return int'($floor(v + 0.5)) + int'(rnd_signal() % (2 * burst_dither + 1)) - burst_dither;
    end
    if (gen_mode == 3) return int'(rnd_signal() % (2 * white_amp + 1)) - white_amp;
    if (gen_mode == 4) begin
      n = real'(gen_p - carrier_origin);
      v = carrier_amp * (1.0 + carrier_slope * (n > 0.0 ? n : 0.0));
      return carrier_sample(v * (0.8 * $cos(1.5707963267948966 * n) + 0.6 * $sin(1.5707963267948966 * n)));
    end
    if (gen_mode == 5) return carrier_sample(carrier_amp * $cos(0.6283185307179586 * gen_p + carrier_phase));
    if (gen_mode == 0) begin
      for (int i = 5; i > 0; i--) fir_w[i] = fir_w[i-1];
      fir_w[0] = int'(rnd_signal() % 65535) - 32767;
      acc = fir_w[0] + 2 * fir_w[1] + 3 * fir_w[2] + 3 * fir_w[3] + 2 * fir_w[4] + fir_w[5];
      acc = acc / 15;
      if (acc > 30000) acc = 30000;
      if (acc < -30000) acc = -30000;
      return acc;
    end
    v = tone_amp * $sin(6.283185307179586 * tone_freq * gen_n + tone_phase);
    acc = int'($floor(v + 0.5)) + int'(rnd_signal() % (2 * tone_noise + 1)) - tone_noise;
    if (acc > 32767) acc = 32767;
    if (acc < -32768) acc = -32768;
    return acc;
  endfunction

  function automatic void gen_word(input int s);
    logic [127:0] word;
    bit ok;
    for (int i = 0; i < 8; i++) begin
      gen_p = 8 * longint'(s) + i;
      word[16*i +: 16] = 16'(gen_sample());
    end
    ok = 1;
    if (marker_every > 0 && !sustain && (s % marker_every) >= marker_every - 12) ok = 0;
    if (ok && !sustain && invalid_permille > 0 && invalid_run == 0 && (rnd_signal() % 1000) < invalid_permille) ok = 0;
    invalid_run = ok ? 0 : invalid_run + 1;
    in_word[s] = word;
    in_ok[s] = ok;
  endfunction

  // reset records, in steps
  int rst_assert [64];
  int rst_release [64];
  int rst_count = 0;

  // clock switch windows, in output steps
  int sw_lo [32];
  int sw_hi [32];
  int sw_count = 0;

  // coefficient epochs, in input steps
  int ep_lo [256];
  int ep_hi [256];
  coef_set_t ep_set [256];
  bit ep_known [256];
  bit ep_cancel [256];
  int ep_count = 0;
  int ep_cur = 0;
  bit ep_switched = 0;
  coef_set_t cur_set;

  int check_s = 1;
  int words_checked = 0;
  int latency_max = 0;
  int latency_count = 0;
  int out_zero_run = 0;

  function automatic logic [127:0] stream_x(input int j);
    if (j < 1) return '0;
    if (!in_ok[j]) return '0;
    return in_word[j];
  endfunction

  function automatic string hex128(input logic [127:0] v);
    return $sformatf("%032h", v);
  endfunction

  // one output step; 0 when the coefficient set is not known yet
  function automatic bit check_one(input int s);
    int j;
    bit in_window;
    bit exp_ok;
    logic [127:0] e_old;
    logic [127:0] e_new;
    logic [127:0] seen;
    j = s - 10;
    for (int r = 0; r < rst_count; r++) begin
      if (s >= rst_assert[r] + 8 && s < rst_release[r] + 10) begin
        if (out_ok[s] !== 1'b0 || out_data_zero(s) == 0)
          fail($sformatf("step %0d: output not cleared under rst_core_n (valid %b data %s)", s, out_ok[s], hex128(out_word[s])));
        return 1;
      end
      if (s >= rst_assert[r] && s < rst_assert[r] + 8) return 1;
      if (j >= rst_release[r] && j < rst_release[r] + 10) return 1;
    end
    in_window = 0;
    for (int w = 0; w < sw_count; w++)
      if (s >= sw_lo[w] && s < sw_hi[w]) in_window = 1;
    exp_ok = (j >= 1) ? in_ok[j] : 1'b0;
    if (out_ok[s] !== exp_ok) begin
      fail($sformatf("step %0d: out_valid %b, expected %b (in_valid of the word ten cycles earlier)", s, out_ok[s], exp_ok));
      return 1;
    end
    if (in_window) return 1;
    if (!exp_ok) begin
      if (out_data_zero(s) == 0) fail($sformatf("step %0d: invalid output word carries %s", s, hex128(out_word[s])));
      return 1;
    end
    seen = out_word[s];
    forever begin
      if (ep_cur >= ep_count) break;
      if (!ep_known[ep_cur]) begin
        if (j >= ep_lo[ep_cur]) return 0;
        break;
      end
      if (ep_cancel[ep_cur]) begin
        ep_cur++;
        ep_switched = 0;
        continue;
      end
      if (j >= ep_hi[ep_cur]) begin
        cur_set = ep_set[ep_cur];
        ep_cur++;
        ep_switched = 0;
        continue;
      end
      break;
    end
    e_old = expect_word(stream_x(j - 1), stream_x(j), stream_x(j + 1), cur_set);
    words_checked++;
    if (ep_cur < ep_count && j >= ep_lo[ep_cur]) begin
      e_new = expect_word(stream_x(j - 1), stream_x(j), stream_x(j + 1), ep_set[ep_cur]);
      if (ep_switched) begin
        if (seen !== e_new)
          fail($sformatf("step %0d: after the swap landed, seen %s expected %s (input %s)", s, hex128(seen), hex128(e_new), hex128(stream_x(j))));
      end else if (seen === e_old) begin
      end else if (seen === e_new) begin
        ep_switched = 1;
      end else begin
        fail($sformatf("step %0d: word matches neither set around a swap, seen %s old %s new %s", s, hex128(seen), hex128(e_old), hex128(e_new)));
      end
      return 1;
    end
    if (seen !== e_old)
      fail($sformatf("step %0d: seen %s expected %s (input %s)", s, hex128(seen), hex128(e_old), hex128(stream_x(j))));
    return 1;
  endfunction

  function automatic bit out_data_zero(input int s);
    return out_word[s] === '0;
  endfunction

  function automatic void check_upto(input int limit);
    while (check_s <= limit) begin
      if (check_s < 11) begin
        check_s++;
        continue;
      end
      if (!check_one(check_s)) break;
      check_s++;
    end
  endfunction

  function automatic bit near_reset(input int s);
    for (int r = 0; r < rst_count; r++)
      if (s >= rst_assert[r] && s < rst_release[r] + 24) return 1;
    return 0;
  endfunction

  // latency from a marker: a valid word after twelve invalid ones
  function automatic void measure_latency(input int s);
    bit clean;
    if (out_ok[s] === 1'b1) begin
      if (out_zero_run >= 11 && !near_reset(s)) begin
        for (int j = s - 1; j > s - 40 && j > 12; j--) begin
          clean = in_ok[j];
          for (int i = 1; i <= 11; i++) if (in_ok[j - i]) clean = 0;
          if (clean) begin
            if (s - j > latency_max) latency_max = s - j;
            latency_count++;
            if (s - j != 10) fail($sformatf("step %0d: latency %0d core cycles, expected 10", s, s - j));
            break;
          end
        end
      end
      out_zero_run = 0;
    end else begin
      out_zero_run++;
    end
  endfunction

  // the stream follows core_clk: axi_aclk toggles on every core_clk rise
  always @(axi_aclk) begin
    if (stream_on) begin
      #0.05;
      step++;
      if (step >= MAX_STEPS - 4) begin
        fail("step records full");
        stream_on = 0;
      end
      out_word[step] = out_data;
      out_ok[step] = out_valid;
      step_time[step] = now_ps();
      if (scan_out !== 8'h00) fail($sformatf("scan_out %h in operation", scan_out));
      measure_latency(step);
      gen_word(step);
      in_data = in_word[step];
      in_valid = in_ok[step];
      check_upto(step);
      ->step_ev;
    end
  end

  task automatic wait_steps(input int n);
    repeat (n) @(step_ev);
  endtask

  function automatic void push_epoch(input int lo, input int hi, input coef_set_t coefs, input bit known);
    if (ep_count >= 256) begin
      fail("epoch records full");
      return;
    end
    ep_lo[ep_count] = lo;
    ep_hi[ep_count] = hi;
    ep_set[ep_count] = coefs;
    ep_known[ep_count] = known;
    ep_cancel[ep_count] = 0;
    ep_count++;
  endfunction

  // observation side: DAC and feedback receiver model
  logic [47:0] obs_rec [MAX_ORX];
  logic obs_ok_rec [MAX_ORX];
  int orx_q = 0;
  bit orx_on = 0;
  int orx_k = 9;
  longint orx_base = 0;
  int obs_low_lo = -1;
  int obs_low_hi = -2;
  real orx_scale = 1.0 / 16.0;
  real dac_gain [4] = '{1.012, 0.994, 1.005, 0.990};
  real dac_skew [4] = '{0.030, -0.015, 0.005, -0.020};
  real dac_offset [4] = '{45.0, -30.0, 12.0, -25.0};
  int orx_noise = 0;
  int unsigned rng_orx = 32'h6A09E667;
  longint orx_last_orx_ps = 0;

  function automatic int orx_dither();
    rng_orx ^= rng_orx << 13;
    rng_orx ^= rng_orx >> 17;
    rng_orx ^= rng_orx << 5;
    return int'(rng_orx % (2 * orx_noise + 1)) - orx_noise;
  endfunction

  function automatic int dac_sample(input longint u);
    longint s;
    if (u < 0) return 0;
    s = u >>> 3;
    if (s > step) begin
      fail($sformatf("feedback model ran ahead of the output (sample %0d, step %0d)", u, step));
      return 0;
    end
    if (s < 1) return 0;
    return lane_of(out_word[s], int'(u % 8));
  endfunction

  function automatic int orx_sample(input longint u);
    int p;
    real v;
    int y;
    if (u < 1) return 0;
    p = int'(u % 4);
    v = dac_gain[p] * dac_sample(u) + dac_skew[p] * 0.5 * (dac_sample(u + 1) - dac_sample(u - 1)) + dac_offset[p];
    y = int'($floor(v * orx_scale + 0.5));
    if (orx_noise > 0) y += orx_dither();
    if (y > 2047) y = 2047;
    if (y < -2048) y = -2048;
    return y;
  endfunction

  always @(posedge orx_clk) begin
    orx_last_orx_ps = now_ps();
    if (orx_on) begin
      logic [47:0] word;
      #1.83;
      for (int r = 0; r < 4; r++)
        word[12*r +: 12] = 12'(orx_sample(longint'(orx_k) * (4 * orx_q + r) + orx_base));
      obs_data = word;
      obs_valid = !(orx_q >= obs_low_lo && orx_q <= obs_low_hi);
      obs_rec[orx_q] = word;
      obs_ok_rec[orx_q] = obs_valid;
      if (orx_q < MAX_ORX - 1) orx_q++;
      else fail("observation records full");
    end
  end

  // ORX sample a shows DAC sample orx_k * a + orx_base, loop_delay samples behind the output
  function automatic void orx_anchor(input int loop_delay);
    orx_base = 8 * longint'(step + 1) - longint'(orx_k) * 4 * longint'(orx_q) - loop_delay;
  endfunction

  // clock phase monitor at 1 ps
  longint aclk_last = -1;
  longint aclk_min_phase = 1 << 40;
  bit clock_mon = 0;
  longint f1_only_from = 0;
  longint f1_only_until = 0;

  longint f1_rise_ps = -1;
  longint f2_rise_ps = -1;

  always @(posedge clk_f1) f1_rise_ps = now_ps();

  always @(posedge clk_f2) f2_rise_ps = now_ps();

  // every axi_aclk edge follows a core_clk rise, which falls on a rise of one pin
  always @(axi_aclk) begin
    longint t;
    longint ph;
    longint rem;
    t = now_ps();
    if (clock_mon && t != f1_rise_ps && t != f2_rise_ps)
      fail($sformatf("axi_aclk edge at %0d ps, on no rise of clk_f1 (last %0d ps) or clk_f2 (last %0d ps)", t, f1_rise_ps, f2_rise_ps));
    if (clock_mon && aclk_last >= 0) begin
      ph = t - aclk_last;
      if (ph < aclk_min_phase) aclk_min_phase = ph;
      if (ph < 2 * f1_half_ps) fail($sformatf("axi_aclk phase of %0d ps, a core_clk period shorter than the F1 period", ph));
      if (t < f1_only_until && t - ph >= f1_only_from) begin
        rem = ph % (2 * f1_half_ps);
        if (rem > 2 && rem < 2 * f1_half_ps - 2)
          fail($sformatf("axi_aclk phase of %0d ps after rst_core_n, not a whole number of F1 periods", ph));
      end
    end
    aclk_last = t;
  end

  // core_clk phase monitor at 1 ps. The bench itself sees the ports only, so
  // the edges come from a probe bound to the top-level core_clk net, where a
  // build has one; +core_clk_probe makes the probe required
  bit core_probe_built = 0;
  bit core_probe_required = 0;
  logic core_level = 1'bx;
  longint core_last = -1;
  int core_phases = 0;
  longint core_min_high = 1 << 40;
  longint core_min_low = 1 << 40;

  // switch windows: 1 from F1 to F2, 2 from F2 to F1, each from the CONFIG
  // write to 64 core cycles after the clock has settled
  int core_dir = 0;
  int core_dir_until = NEVER;
  int core_dir_phases [3] = '{0, 0, 0};
  longint core_dir_high [3] = '{1 << 40, 1 << 40, 1 << 40};
  longint core_dir_low [3] = '{1 << 40, 1 << 40, 1 << 40};
  string core_dir_name [3] = '{"", "f1_to_f2", "f2_to_f1"};

  function automatic void core_clk_edge(input logic level);
    longint t;
    longint ph;
    string phase_name;
    t = now_ps();
    if (core_dir != 0 && step > core_dir_until) core_dir = 0;
    if (clock_mon && level !== 1'b0 && level !== 1'b1) fail("core_clk unknown");
    if (clock_mon && core_last >= 0 && (level === 1'b0 || level === 1'b1) && level !== core_level) begin
      ph = t - core_last;
      phase_name = core_level ? "high" : "low";
      core_phases++;
      core_dir_phases[core_dir]++;
      if (core_level) begin
        if (ph < core_min_high) core_min_high = ph;
        if (ph < core_dir_high[core_dir]) core_dir_high[core_dir] = ph;
      end else begin
        if (ph < core_min_low) core_min_low = ph;
        if (ph < core_dir_low[core_dir]) core_dir_low[core_dir] = ph;
      end
      if (ph < f1_half_ps) fail($sformatf("core_clk %s phase of %0d ps, shorter than half the F1 period", phase_name, ph));
    end
    core_level = level;
    core_last = t;
  endfunction

  function automatic void core_clk_figures();
    if (core_probe_required && !core_probe_built) fail("+core_clk_probe given, but no core_clk probe is built in");
    if (core_probe_built && core_phases == 0) fail("the core_clk probe saw no phase");
    if (core_phases == 0) return;
    $display("FIGURE min_core_clk_high_ps %0d", core_min_high);
    $display("FIGURE min_core_clk_low_ps %0d", core_min_low);
    for (int d = 1; d < 3; d++) begin
      if (core_dir_phases[d] == 0) continue;
      $display("FIGURE min_core_clk_high_%s_ps %0d", core_dir_name[d], core_dir_high[d]);
      $display("FIGURE min_core_clk_low_%s_ps %0d", core_dir_name[d], core_dir_low[d]);
    end
    note($sformatf("core_clk phases %0d, %0d in the switches from F1 to F2, %0d from F2 to F1", core_phases,
                   core_dir_phases[1], core_dir_phases[2]));
  endfunction

  // bus master
  bit wr_busy = 0;
  bit rd_busy = 0;
  bit wr_accepted = 0;
  bit rd_accepted = 0;
  int wr_accept_step = 0;
  int rd_accept_step = 0;
  event wr_accept_ev;
  int core_rst_cycles = 0;
  int axi_rst_cycles = 0;
  int since_drop = 100;
  bit bus_mon = 0;

  always @(posedge axi_aclk) begin
    #0.02;
    core_rst_cycles = rst_core_n ? 0 : core_rst_cycles + 1;
    axi_rst_cycles = rst_axi_n ? 0 : axi_rst_cycles + 1;
    if (since_drop < 100) since_drop++;
  end

  always @(negedge axi_aclk) begin
    #0.25;
    if (bus_mon) begin
      if (core_rst_cycles >= 8 || axi_rst_cycles >= 8) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail($sformatf("ready high under reset (aw %b w %b ar %b)", s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (axi_rst_cycles >= 8 && irq !== 1'b0) fail("irq high while rst_axi_n is asserted");
      if (rst_axi_n && since_drop >= 16) begin
        if (!wr_busy && s_axi_bvalid !== 1'b0) fail("write response with no write outstanding");
        if (!rd_busy && s_axi_rvalid !== 1'b0) fail("read response with no read outstanding");
      end
    end
  end

  // one process drives each channel, so that a transfer is not copied into every caller
  logic [11:0] ws_addr = '0;
  logic [31:0] ws_data = '0;
  logic [1:0] ws_resp = '0;
  bit ws_now = 0;
  bit ws_dropped = 0;
  bit ws_req = 0;
  bit ws_ack = 0;

  initial begin
    bit aw_done;
    bit w_done;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit b_reset;
    logic [1:0] b_resp;
    int cycles;
    forever begin
      wait (ws_req);
      if (!ws_now) @(posedge axi_aclk);
      #0.1;
      aw_done = 0;
      w_done = 0;
      cycles = 0;
      ws_dropped = 0;
      ws_resp = 2'bxx;
      wr_busy = 1;
      wr_accepted = 0;
      s_axi_awaddr = ws_addr;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = ws_data;
      s_axi_wstrb = 4'hf;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      forever begin
        @(negedge axi_aclk);
        #0.2;
        if (!rst_axi_n) begin
          ws_dropped = 1;
          break;
        end
        aw_hs = s_axi_awvalid && (s_axi_awready === 1'b1);
        w_hs = s_axi_wvalid && (s_axi_wready === 1'b1);
        b_hs = (s_axi_bvalid === 1'b1);
        b_resp = s_axi_bresp;
        b_reset = (core_rst_cycles >= 8);
        if (b_hs && !(aw_done && w_done)) fail($sformatf("write response before the write to %03h was accepted", ws_addr));
        @(posedge axi_aclk);
        #0.1;
        if (aw_hs) begin
          s_axi_awvalid = 1'b0;
          aw_done = 1;
        end
        if (w_hs) begin
          s_axi_wvalid = 1'b0;
          w_done = 1;
        end
        if (aw_done && w_done && !wr_accepted) begin
          wr_accepted = 1;
          wr_accept_step = step;
          ->wr_accept_ev;
        end
        if (b_hs) begin
          ws_resp = b_resp;
          s_axi_bready = 1'b0;
          if (b_reset && b_resp !== SLVERR) fail($sformatf("write to %03h answered %0d under rst_core_n, expected SLVERR", ws_addr, b_resp));
          break;
        end
        cycles++;
        if (cycles > 600) begin
          fail($sformatf("write to %03h timed out", ws_addr));
          break;
        end
      end
      if (ws_dropped) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        since_drop = 0;
      end
      wr_busy = 0;
      ws_ack = 1;
      wait (!ws_req);
      ws_ack = 0;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           output bit dropped, input bit now = 0);
    ws_addr = addr;
    ws_data = data;
    ws_now = now;
    ws_req = 1;
    wait (ws_ack);
    resp = ws_resp;
    dropped = ws_dropped;
    ws_req = 0;
    wait (!ws_ack);
  endtask

  logic [11:0] rs_addr = '0;
  logic [31:0] rs_data = '0;
  logic [1:0] rs_resp = '0;
  bit rs_now = 0;
  bit rs_dropped = 0;
  bit rs_req = 0;
  bit rs_ack = 0;

  initial begin
    bit ar_done;
    bit ar_hs;
    bit r_hs;
    bit r_reset;
    logic [1:0] r_resp;
    logic [31:0] r_data;
    int cycles;
    forever begin
      wait (rs_req);
      if (!rs_now) @(posedge axi_aclk);
      #0.1;
      ar_done = 0;
      cycles = 0;
      rs_dropped = 0;
      rs_resp = 2'bxx;
      rs_data = 'x;
      rd_busy = 1;
      rd_accepted = 0;
      s_axi_araddr = rs_addr;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      forever begin
        @(negedge axi_aclk);
        #0.2;
        if (!rst_axi_n) begin
          rs_dropped = 1;
          break;
        end
        ar_hs = s_axi_arvalid && (s_axi_arready === 1'b1);
        r_hs = (s_axi_rvalid === 1'b1);
        r_resp = s_axi_rresp;
        r_data = s_axi_rdata;
        r_reset = (core_rst_cycles >= 8);
        if (r_hs && !ar_done) fail($sformatf("read response before the read of %03h was accepted", rs_addr));
        @(posedge axi_aclk);
        #0.1;
        if (ar_hs) begin
          s_axi_arvalid = 1'b0;
          ar_done = 1;
          rd_accepted = 1;
          rd_accept_step = step;
        end
        if (r_hs) begin
          rs_resp = r_resp;
          rs_data = r_data;
          s_axi_rready = 1'b0;
          if (r_reset && r_resp !== SLVERR) fail($sformatf("read of %03h answered %0d under rst_core_n, expected SLVERR", rs_addr, r_resp));
          break;
        end
        cycles++;
        if (cycles > 600) begin
          fail($sformatf("read of %03h timed out", rs_addr));
          break;
        end
      end
      if (rs_dropped) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        since_drop = 0;
      end
      rd_busy = 0;
      rs_ack = 1;
      wait (!rs_req);
      rs_ack = 0;
    end
  end

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit dropped, input bit now = 0);
    rs_addr = addr;
    rs_now = now;
    rs_req = 1;
    wait (rs_ack);
    data = rs_data;
    resp = rs_resp;
    dropped = rs_dropped;
    rs_req = 0;
    wait (!rs_ack);
  endtask

  task automatic wr_resp(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expect_resp, input bit now = 0);
    logic [1:0] resp;
    bit dropped;
    axi_write(addr, data, resp, dropped, now);
    if (dropped) fail($sformatf("write to %03h dropped", addr));
    else if (resp !== expect_resp) fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, addr, resp, expect_resp));
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data, input bit now = 0);
    wr_resp(addr, data, OKAY, now);
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data, input bit now = 0);
    logic [1:0] resp;
    bit dropped;
    axi_read(addr, data, resp, dropped, now);
    if (dropped) fail($sformatf("read of %03h dropped", addr));
    else if (resp !== OKAY) fail($sformatf("read of %03h answered %0d, expected OKAY", addr, resp));
  endtask

  task automatic rd_check(input logic [11:0] addr, input logic [31:0] expect_data, input string what);
    logic [31:0] data;
    rd(addr, data);
    if (data !== expect_data) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, expect_data));
  endtask

  task automatic wait_aclk(input int n);
    repeat (n) @(posedge axi_aclk);
  endtask

  // bench copy of the registers
  coef_set_t m_active;
  coef_set_t m_shadow;
  coef_set_t m_copy;
  bit m_phys = 0;
  bit m_sel = 0;
  bit m_auto = 0;
  int m_start_delay = 0;
  int m_step = 128;
  int m_irq_enable = 0;
  int m_lag = 0;
  longint m_peak = 0;
  int m_result = 0;
  logic [31:0] m_fit [12];
  bit upd_running = 0;
  int upd_epoch = -1;
  int upd_start_step = 0;
  int upd_issue_step = 0;
  int upd_issue_q = 0;
  int upd_k = 9;
  int upd_loop = 0;
  longint upd_base = 0;
  int upd_max_cycles = 0;
  int upd_measured = 0;
  int upd_irq_step = 0;
  int done_events = 0;
  int updates_started = 0;
  bit expect_true_lag = 1;
  bit expect_loop_phase = 0;
  int last_d_true = 0;
  int last_dq = 0;
  int last_uc = 0;
  longint sums_max = 0;
  bit mode_f2 = 0;

  function automatic void model_reset();
    m_active = identity_set();
    m_shadow = identity_set();
    m_copy = identity_set();
    m_phys = 0;
    m_sel = 0;
    m_auto = 0;
    m_start_delay = 0;
    m_step = 128;
    m_irq_enable = 0;
    m_lag = 0;
    m_peak = 0;
    m_result = 0;
    for (int i = 0; i < 12; i++) m_fit[i] = '0;
    upd_running = 0;
    for (int e = 0; e < ep_count; e++)
      if (!ep_known[e]) begin
        ep_known[e] = 1;
        ep_cancel[e] = 1;
      end
    upd_epoch = -1;
    mode_f2 = 0;
    orx_k = 9;
  endfunction

  function automatic logic [31:0] field_value(input coef_set_t coefs, input int p, input int f);
    if (f == 0) return {14'd0, coefs[p].gain};
    if (f == 1) return {{16{coefs[p].delay[15]}}, coefs[p].delay};
    return {{14{coefs[p].offset[17]}}, coefs[p].offset};
  endfunction

  task automatic check_set(input logic [11:0] base, input coef_set_t coefs, input string what);
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < 3; f++)
        rd_check(base + 12'(16 * p + 4 * f), field_value(coefs, p, f), $sformatf("%s phase %0d field %0d", what, p, f));
  endtask

  task automatic write_shadow(input coef_set_t coefs);
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < 3; f++)
        wr(A_SHADOW + 12'(16 * p + 4 * f), field_value(coefs, p, f));
    m_shadow = coefs;
  endtask

  function automatic coef_set_t random_set(input int gain_spread, input int delay_spread, input int offset_spread);
    coef_set_t coefs;
    for (int p = 0; p < 4; p++) begin
      coefs[p].gain = 18'(131072 + rnd_range(-gain_spread, gain_spread));
      coefs[p].delay = 16'(rnd_range(-delay_spread, delay_spread));
      coefs[p].offset = 18'(rnd_range(-offset_spread, offset_spread));
    end
    return coefs;
  endfunction

  task automatic setup(input int start_delay, input int step_size, input int irq_enable);
    wr(A_START_DELAY, start_delay);
    wr(A_STEP, step_size);
    wr(A_IRQ_ENABLE, irq_enable);
    m_start_delay = start_delay;
    m_step = step_size;
    m_irq_enable = irq_enable;
  endtask

  // swap by command, with its landing window
  task automatic do_swap();
    int lo;
    lo = step;
    wr(A_COMMAND, 32'h2);
    push_epoch(lo, step + 10, m_shadow, 1);
    m_active = m_shadow;
    m_phys = !m_phys;
  endtask

  // clock switch, with its window of unchecked data
  task automatic switch_clock(input bit sel, input bit now = 0);
    int lo;
    int n;
    int ok_run;
    longint period;
    longint dt;
    lo = step + 1;
    f1_only_until = 0;
    core_dir = sel ? 1 : 2;
    core_dir_until = NEVER;
    sw_lo[sw_count] = lo;
    sw_hi[sw_count] = NEVER;
    sw_count++;
    wr(A_CONFIG, {30'd0, m_auto, sel}, now);
    m_sel = sel;
    mode_f2 = sel;
    period = sel ? 2 * f2_half_ps : 2 * f1_half_ps;
    n = 0;
    ok_run = 0;
    while (ok_run < 6 && n < 3000) begin
      @(step_ev);
      n++;
      dt = step_time[step] - step_time[step - 1];
      if (dt >= period - 2 && dt <= period + 2) ok_run++;
      else ok_run = 0;
    end
    if (ok_run < 6) fail($sformatf("core clock did not settle on the %s period", sel ? "F2" : "F1"));
    sw_hi[sw_count - 1] = step - 5 + 64;
    core_dir_until = step + 64;
    orx_k = sel ? 7 : 9;
    orx_anchor(1100);
  endtask

  // resets at their minimum lengths
  task automatic pulse_resets(input bit core, input bit orx, input bit axi);
    if (core) begin
      rst_assert[rst_count] = step + 1;
      rst_release[rst_count] = NEVER;
      rst_count++;
      model_reset();
      push_epoch(step + 1, NEVER, identity_set(), 1);
      rst_core_n = 1'b0;
    end
    if (orx) rst_orx_n = 1'b0;
    if (axi) rst_axi_n = 1'b0;
    if (orx || axi) begin
      #50.0;
      rst_orx_n = 1'b1;
      rst_axi_n = 1'b1;
      if (core) #50.0;
    end else begin
      #100.0;
    end
    if (core) begin
      rst_core_n = 1'b1;
      rst_release[rst_count - 1] = step + 1;
      ep_lo[ep_count - 1] = step + 1;
      ep_hi[ep_count - 1] = step + 1;
      f1_only_from = now_ps();
      f1_only_until = now_ps() + 150 * 2 * f1_half_ps;
      orx_anchor(1100);
    end
  endtask

  // time a start so that it keeps one phase against orx_clk
  task automatic align_to_orx();
    longint ph;
    int n;
    n = 0;
    forever begin
      @(posedge axi_aclk);
      ph = now_ps() - orx_last_orx_ps;
      if (ph >= 150 && ph < 150 + f1_half_ps) break;
      n++;
      if (n > 64) break;
    end
  endtask

  task automatic start_update(input int loop_delay, input logic [31:0] command = 32'h1);
    int lo;
    lo = step;
    orx_anchor(loop_delay);
    upd_loop = loop_delay;
    upd_base = orx_base;
    align_to_orx();
    upd_issue_step = step;
    upd_issue_q = orx_q;
    wr(A_COMMAND, command, 1);
    upd_start_step = wr_accept_step;
    if (command[1]) begin
      push_epoch(lo, step + 10, m_shadow, 1);
      m_active = m_shadow;
      m_phys = !m_phys;
    end
    m_copy = m_active;
    m_shadow = m_active;
    upd_k = mode_f2 ? 7 : 9;
    upd_running = 1;
    updates_started++;
    if (m_auto) begin
      upd_epoch = ep_count;
      push_epoch(step, NEVER, m_active, 0);
    end else begin
      upd_epoch = -1;
    end
  endtask

  task automatic wait_done(input int limit);
    int n;
    n = 0;
    while (irq !== 1'b1 && n < limit) begin
      @(step_ev);
      n++;
    end
    upd_irq_step = step;
    if (irq !== 1'b1) fail($sformatf("no irq within %0d core cycles of the start", limit));
    upd_measured = upd_irq_step - upd_start_step;
  endtask

  // find where both captures sit in the bench records. The reference words
  // cover every bank, each at another bank address than the word before it,
  // so that a bank that misses its readback shows a stale word
  task automatic align_captures(output int j0, output int q0, output bit found);
    int ref_words [11] = '{0, 1, 8, 777, 1024, 2047, 1541, 1030, 1186, 403, 612};
    int obs_words [6] = '{0, 1, 127, 128, 256, 383};
    logic [127:0] ref_seen [11];
    logic [47:0] obs_seen [6];
    logic [31:0] data;
    bit match;
    for (int i = 0; i < 11; i++) begin
      wr(A_REF_ADDR, ref_words[i]);
      for (int k = 0; k < 4; k++) begin
        rd(A_REF_DATA + 12'(4 * k), data);
        ref_seen[i][32*k +: 32] = data;
      end
      if (i >= 6) continue;
      wr(A_OBS_ADDR, obs_words[i]);
      rd(A_OBS_DATA, data);
      obs_seen[i][31:0] = data;
      rd(A_OBS_DATA + 12'd4, data);
      obs_seen[i][47:32] = data[15:0];
      if (data[31:16] !== 16'd0) fail($sformatf("OBS_DATA1 upper bits read %04h", data[31:16]));
    end
    found = 1;
    j0 = -1;
    for (int j = upd_issue_step - 4; j <= upd_issue_step + 60 && j0 < 0; j++) begin
      match = 1;
      for (int i = 0; i < 11; i++) if (ref_seen[i] !== stream_x(j + ref_words[i])) match = 0;
      if (match) j0 = j;
    end
    if (j0 < 0) begin
      found = 0;
      fail($sformatf("reference capture matches no run of input words near step %0d (word 0 reads %s)", upd_issue_step, hex128(ref_seen[0])));
    end
    q0 = -1;
    for (int q = upd_issue_q - 4; q <= upd_issue_q + 140 && q0 < 0; q++) begin
      if (q < 0) continue;
      match = 1;
      for (int i = 0; i < 6; i++) if (obs_seen[i] !== obs_rec[q + obs_words[i]]) match = 0;
      if (match) q0 = q;
    end
    if (q0 < 0) begin
      found = 0;
      fail($sformatf("observation capture matches no run of feedback words near orx cycle %0d (word 0 reads %012h)", upd_issue_q, obs_seen[0]));
    end
  endtask

  // after an update: registers against the plan's arithmetic
  localparam int END_MODEL = 0;
  localparam int END_ABORT = 1;

  int fin_kind = 0;
  int fin_cause = 0;
  bit fin_lag_kept = 0;
  bit fin_spammed = 0;
  int fin_last_clear = 0;
  bit fin_req = 0;
  bit fin_ack = 0;

  initial begin
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] value;
    int j0;
    int q0;
    bit found;
    int exp_result;
    bit swapped;
    int d_true;
    int events_step;
    string rival_text;
    forever begin
      wait (fin_req);
      upd_running = 0;
      wait_aclk(10);
      rd(A_EVENTS, events);
      events_step = step;
      rd(A_STATUS, status);
      rd(A_UPDATE_CYCLES, value);
      last_uc = value;
      if (value > upd_measured || value + 40 < upd_measured)
        fail($sformatf("UPDATE_CYCLES reads %0d, the ports saw %0d core cycles from start to irq", value, upd_measured));
      if (value > UPDATE_BOUND) fail($sformatf("UPDATE_CYCLES reads %0d, above the bound of %0d", value, UPDATE_BOUND));
      if (status[0] !== 1'b0 || status[6:4] !== 3'd0) fail($sformatf("STATUS %08h after the update ended", status));
      swapped = 0;
      if (fin_kind == END_ABORT) begin
        exp_result = RESULT_ABORTED;
        rd_check(A_ABORT_CAUSE, fin_cause, "ABORT_CAUSE");
        if (events[1:0] !== 2'b11) fail($sformatf("EVENTS %08h after an abort, expected done and aborted", events));
        if (fin_lag_kept) begin
          rd_check(A_LAG, m_lag, "LAG after an abort in the capture");
          rd_check(A_PEAK, m_peak[31:0], "PEAK after an abort in the capture");
        end
        if (upd_epoch >= 0) begin
          ep_known[upd_epoch] = 1;
          ep_cancel[upd_epoch] = 1;
        end
      end else begin
        align_captures(j0, q0, found);
        if (!found) begin
          fin_ack = 1;
          wait (!fin_req);
          fin_ack = 0;
          continue;
        end
        for (int n = 0; n < 16384; n++) ref_x[n] = lane_of(stream_x(j0 + n / 8), n % 8);
        for (int m = 0; m < 1536; m++) begin
          orx_y[m] = int'($signed(obs_rec[q0 + m / 4][12 * (m % 4) +: 12]));
          if (obs_ok_rec[q0 + m / 4] !== 1'b1) fail($sformatf("obs_valid was low in capture word %0d, but the update was not aborted", m / 4));
        end
        model_calibrate(upd_k, m_copy, m_step);
        if (mo_overflow) fail("bench error: a least-squares sum of the stimulus leaves 40 bits");
        if (mo_max_sum > sums_max) sums_max = mo_max_sum;
        d_true = 4 * upd_k * q0 + int'(upd_base) - 80 - 8 * j0;
        last_d_true = d_true;
        last_dq = q0 - upd_issue_q;
        rival_text = $sformatf("rival %0d", mo_rival);
        if (mo_ambiguous) rival_text = {rival_text, " (ambiguous)"};
        if (mo_weak) rival_text = {rival_text, ", winner explains less than half"};
        note($sformatf("update: K %0d, capture at step %0d and orx cycle %0d, loop lag %0d, model lag %0d peak %0d %s, largest sum %0d, %0d core cycles",
                       upd_k, j0, q0, d_true, mo_lag, mo_peak, rival_text, mo_max_sum, upd_measured));
        if (expect_true_lag && d_true >= 0 && d_true <= 1023 && (mo_lag > d_true + 2 || mo_lag < d_true - 2))
          fail($sformatf("the lag search of the plan finds %0d, but the loop delay gives %0d", mo_lag, d_true));
        exp_result = mo_failed ? RESULT_FAILED : RESULT_WRITTEN;
        rd_check(A_ABORT_CAUSE, 0, "ABORT_CAUSE");
        rd(A_LAG, value);
        if (value !== mo_lag) fail($sformatf("LAG (%03h) reads %08h, expected %08h", A_LAG, value, mo_lag));
        if (expect_loop_phase && status[10:8] === 3'(RESULT_WRITTEN) && value[1:0] !== 2'(d_true))
          fail($sformatf("update written at lag %0d, which meets other DAC phases than the loop lag %0d", value, d_true));
        rd_check(A_PEAK, mo_peak[31:0], "PEAK");
        m_lag = mo_lag;
        m_peak = mo_peak;
        if (fin_spammed) begin
          if (events[0] !== 1'b1 && fin_last_clear + 6 < upd_start_step + int'(last_uc))
            fail($sformatf("EVENTS.done lost: the update ended near step %0d, the last clearing write was taken at step %0d", upd_start_step + last_uc, fin_last_clear));
        end else if (events[0] !== 1'b1) begin
          fail($sformatf("EVENTS %08h after an update, done not set", events));
        end
        if (events[1] !== 1'b0) fail($sformatf("EVENTS %08h after an update that was not aborted", events));
        if (exp_result == RESULT_WRITTEN) begin
          for (int p = 0; p < 4; p++) begin
            rd_check(A_FIT + 12'(16 * p), mo_alpha[p][31:0], $sformatf("FIT_GAIN[%0d]", p));
            rd_check(A_FIT + 12'(16 * p + 4), mo_beta[p][31:0], $sformatf("FIT_DELAY[%0d]", p));
            rd_check(A_FIT + 12'(16 * p + 8), mo_gamma[p][31:0], $sformatf("FIT_OFFSET[%0d]", p));
          end
          m_shadow = mo_new;
          if (m_auto) begin
            swapped = 1;
            ep_set[upd_epoch] = mo_new;
            ep_hi[upd_epoch] = events_step + 10;
            ep_known[upd_epoch] = 1;
            m_active = mo_new;
            m_phys = !m_phys;
          end
        end else if (upd_epoch >= 0) begin
          ep_known[upd_epoch] = 1;
          ep_cancel[upd_epoch] = 1;
        end
        if (events[2] !== swapped) fail($sformatf("EVENTS %08h, swapped expected %0d", events, swapped));
      end
      if (status[10:8] !== exp_result[2:0]) fail($sformatf("STATUS.result %0d, expected %0d", status[10:8], exp_result));
      if (status[16] !== m_phys) fail($sformatf("STATUS.active_set %0d, expected %0d", status[16], m_phys));
      m_result = exp_result;
      if (fin_kind != END_ABORT && upd_measured > upd_max_cycles) upd_max_cycles = upd_measured;
      check_set(A_SHADOW, m_shadow, "SHADOW");
      check_set(A_ACTIVE, m_active, "ACTIVE");
      if (irq !== |(events[2:0] & 3'(m_irq_enable))) fail($sformatf("irq %b with EVENTS %08h and IRQ_ENABLE %0d", irq, events, m_irq_enable));
      done_events++;
      wr(A_EVENTS, 32'h7);
      wait_aclk(6);
      if (irq !== 1'b0) fail("irq still high after EVENTS was cleared");
      rd_check(A_EVENTS, 0, "EVENTS after clearing");
      fin_ack = 1;
      wait (!fin_req);
      fin_ack = 0;
    end
  end

  task automatic finish_update(input int kind, input int cause, input bit lag_kept = 0, input bit events_spammed = 0,
                               input int last_clear_step = 0);
    fin_kind = kind;
    fin_cause = cause;
    fin_lag_kept = lag_kept;
    fin_spammed = events_spammed;
    fin_last_clear = last_clear_step;
    fin_req = 1;
    wait (fin_ack);
    fin_req = 0;
    wait (!fin_ack);
  endtask

  task automatic run_update(input int loop_delay);
    start_update(loop_delay);
    wait_done(UPDATE_LIMIT);
    finish_update(END_MODEL, 0);
  endtask

  `include "brora_tb_tests.svh"

  // main
  initial begin
    int flushed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    core_probe_required = $test$plusargs("core_clk_probe");
    fill_log_table();
    model_reset();
    cur_set = identity_set();
    for (int i = 0; i < 6; i++) fir_w[i] = 0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_orx_n = 1'b0;
    rst_assert[0] = -100;
    rst_release[0] = NEVER;
    rst_count = 1;
    #150.0;
    stream_on = 1;
    #50.0;
    rst_orx_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;
    rst_release[0] = step + 1;
    orx_on = 1;
    wait_steps(2);
    clock_mon = 1;
    bus_mon = 1;
    orx_anchor(1100);
    wait_steps(30);
    rd_check(A_ID, 32'h42524F44, "ID");
    rd_check(A_REVISION, REVISION, "REVISION");

    case (test_name)
      "workload": test_workload();
      "f2": test_f2();
      "switch": test_switch();
      "reset_core": test_reset_core();
      "reset_orx_axi": test_reset_orx_axi();
      "reset_all": test_reset_all();
      "collide": test_collide();
      "swap": test_swap();
      "abort": test_abort();
      "tone": test_tone();
      "envelope": test_envelope();
      "carrier": test_carrier();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_steps(20);
    check_upto(step);
    flushed = step - check_s;
    if (flushed > 2) fail($sformatf("stream check stopped at step %0d of %0d", check_s, step));
    if (latency_count == 0) fail("no latency measured");
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE lag_lanes %0d", LAG_LANES);
    if (upd_max_cycles > 0) $display("FIGURE update_cycles %0d", upd_max_cycles);
    $display("FIGURE words_checked %0d", words_checked);
    $display("FIGURE min_aclk_phase_ps %0d", aclk_min_phase);
    $display("FIGURE core_cycles %0d", step);
    core_clk_figures();
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
