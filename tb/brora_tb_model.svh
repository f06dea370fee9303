  // stream arithmetic

  function automatic int lane_of(input logic [127:0] word, input int lane);
    return int'($signed(word[16*lane +: 16]));
  endfunction

  function automatic logic [15:0] stream_sample(input int x, input int d, input coef_t coef);
    longint gain;
    longint delay;
    longint offset;
    longint acc;
    longint y;
    gain = longint'({46'd0, coef.gain});
    delay = longint'($signed(coef.delay));
    offset = longint'($signed(coef.offset));
    acc = 8 * gain * longint'(x) + delay * longint'(d) + offset * 262144;
    y = (acc + 524288) >>> 20;
    if (y > 32767) y = 32767;
    if (y < -32768) y = -32768;
    return y[15:0];
  endfunction

  // one corrected word from its neighbours
  function automatic logic [127:0] expect_word(input logic [127:0] prev, input logic [127:0] cur,
                                               input logic [127:0] next, input coef_set_t coefs);
    int xs [12];
    int d;
    logic [127:0] word;
    xs[0] = lane_of(prev, 6);
    xs[1] = lane_of(prev, 7);
    for (int i = 0; i < 8; i++) xs[i+2] = lane_of(cur, i);
    xs[10] = lane_of(next, 0);
    xs[11] = lane_of(next, 1);
    for (int i = 0; i < 8; i++) begin
      d = xs[i] - 8 * xs[i+1] + 8 * xs[i+3] - xs[i+4];
      word[16*i +: 16] = stream_sample(xs[i+2], d, coefs[i % 4]);
    end
    return word;
  endfunction

  function automatic coef_set_t identity_set();
    coef_set_t coefs;
    for (int p = 0; p < 4; p++) begin
      coefs[p].gain = GAIN_ONE;
      coefs[p].delay = '0;
      coefs[p].offset = '0;
    end
    return coefs;
  endfunction

  // calibration arithmetic

  typedef logic signed [127:0] wide_t;

  int ref_x [16384];
  int orx_y [1536];

  int mo_lag;
  int mo_rival;
  bit mo_weak;
  bit mo_ambiguous;
  longint mo_score [1024];
  longint mo_orx_energy;
  longint mo_peak;
  longint mo_corr [1024];
  longint mo_energy [1024];
  bit mo_found;
  bit mo_singular;
  bit mo_failed;
  bit mo_overflow;
  longint mo_sum [4][8];
  longint mo_alpha [4];
  longint mo_beta [4];
  longint mo_gamma [4];
  longint mo_max_sum;
  coef_set_t mo_new;

  function automatic int xref(input int n);
    if (n < 0 || n > 16383) return 0;
    return ref_x[n];
  endfunction

  function automatic int bit_length(input logic [36:0] v);
    for (int i = 36; i >= 0; i--)
      if (v[i]) return i + 1;
    return 0;
  endfunction

  // lg v: log2 v in units of 2^-16, from 64 table points with linear
  // interpolation between them
  longint log_table [65];

  function automatic void fill_log_table();
    for (int i = 0; i <= 64; i++)
      log_table[i] = longint'($floor(65536.0 * $ln(1.0 + real'(i) / 64.0) / $ln(2.0) + 0.5));
  endfunction

  function automatic longint table_log(input longint v);
    int e;
    longint x;
    int index;
    e = bit_length(37'(v)) - 1;
    x = ((v - (longint'(1) <<< e)) <<< 16) >>> e;
    index = int'(x >>> 10);
    return 65536 * longint'(e) + log_table[index] + ((log_table[index + 1] - log_table[index]) * (x & 1023)) / 1024;
  endfunction

  function automatic wide_t wclamp(input wide_t v, input wide_t lo, input wide_t hi);
    if (v < lo) return lo;
    if (v > hi) return hi;
    return v;
  endfunction

  function automatic bit in24(input wide_t v);
    wide_t lo;
    wide_t hi;
    lo = -(wide_t'(1) <<< 23);
    hi = (wide_t'(1) <<< 23) - wide_t'(1);
    return (v >= lo) && (v <= hi);
  endfunction

  function automatic void model_calibrate(input int k, input coef_set_t active, input int step_size);
    longint c;
    longint e;
    longint mag;
    longint shortfall;
    int class_best [4];
    int n;
    int p;
    int x;
    int d;
    int dp;
    int y;
    longint limit;
    wide_t one;
    wide_t lo31;
    wide_t hi31;
    wide_t lo24;
    wide_t hi24;
    wide_t count;
    wide_t sxx, sxd, sdd, sx, sd, sxy, sdy, sy;
    wide_t cxx, cxd, cdd, cxy, cdy;
    wide_t axx, axd, add, axy, ady;
    wide_t det, na, nb, t;
    wide_t alpha [4];
    wide_t beta [4];
    wide_t gamma [4];
    wide_t abar, bbar, gbar, r;
    wide_t eg, ec, eo, dg, dc, dofs, stepw;
    wide_t v;
    int s;

    // lag search
    for (int lag = 0; lag < 1024; lag++) begin
      c = 0;
      e = 0;
      for (int m = 0; m < 64; m++) begin
        x = xref(k * m + lag);
        c += longint'(orx_y[m]) * longint'(x);
        e += longint'(x) * longint'(x);
      end
      mo_corr[lag] = c;
      mo_energy[lag] = e;
    end

    // scores of the lags with a correlation, the winner and each class's
    // best lag, a lag replacing another only with a higher score
    mo_found = 0;
    mo_lag = 0;
    for (int q = 0; q < 4; q++) class_best[q] = -1;
    for (int lag = 0; lag < 1024; lag++) begin
      if (mo_corr[lag] == 0) continue;
      mag = (mo_corr[lag] < 0) ? -mo_corr[lag] : mo_corr[lag];
      mo_score[lag] = 2 * table_log(mag) - table_log(mo_energy[lag]);
      p = lag % 4;
      if (class_best[p] < 0 || mo_score[lag] > mo_score[class_best[p]]) class_best[p] = lag;
      if (!mo_found || mo_score[lag] > mo_score[mo_lag]) mo_lag = lag;
      mo_found = 1;
    end

    // rival among the other classes, of equal scores the smaller lag
    mo_rival = -1;
    if (mo_found)
      for (int q = 0; q < 4; q++) begin
        if (q == mo_lag % 4 || class_best[q] < 0) continue;
        if (mo_rival < 0 || mo_score[class_best[q]] > mo_score[mo_rival] ||
            (mo_score[class_best[q]] == mo_score[mo_rival] && class_best[q] < mo_rival))
          mo_rival = class_best[q];
      end

    // the winner's tests against the ORX energy of the window
    mo_orx_energy = 0;
    for (int m = 0; m < 64; m++) mo_orx_energy += longint'(orx_y[m]) * longint'(orx_y[m]);
    mo_weak = 0;
    mo_ambiguous = 0;
    if (mo_found) begin
      shortfall = table_log(mo_orx_energy) - mo_score[mo_lag];
      mo_weak = shortfall > 65536;
      if (shortfall < 64) shortfall = 64;
      if (mo_rival >= 0) mo_ambiguous = mo_score[mo_lag] - mo_score[mo_rival] <= 4 * shortfall;
    end
    mag = (mo_corr[mo_lag] < 0) ? -mo_corr[mo_lag] : mo_corr[mo_lag];
    mo_peak = mag >>> 2;

    // accumulation
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 8; j++)
        mo_sum[i][j] = 0;
    for (int m = 0; m < 1536; m++) begin
      n = k * m + mo_lag;
      p = n % 4;
      x = xref(n);
      d = xref(n - 2) - 8 * xref(n - 1) + 8 * xref(n + 1) - xref(n + 2);
      dp = (d + 8) >>> 4;
      y = orx_y[m];
      mo_sum[p][SUM_XX] += longint'(x) * x;
      mo_sum[p][SUM_XD] += longint'(x) * dp;
      mo_sum[p][SUM_DD] += longint'(dp) * dp;
      mo_sum[p][SUM_X] += x;
      mo_sum[p][SUM_D] += dp;
      mo_sum[p][SUM_XY] += longint'(x) * y;
      mo_sum[p][SUM_DY] += longint'(dp) * y;
      mo_sum[p][SUM_Y] += y;
    end
    limit = longint'(1) <<< 39;
    mo_overflow = 0;
    mo_max_sum = 0;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 8; j++) begin
        mag = (mo_sum[i][j] < 0) ? -mo_sum[i][j] : mo_sum[i][j];
        if (mag > mo_max_sum) mo_max_sum = mag;
        if (mo_sum[i][j] >= limit || mo_sum[i][j] < -limit) mo_overflow = 1;
      end

    // solver
    one = wide_t'(1);
    lo31 = -(one <<< 31);
    hi31 = (one <<< 31) - one;
    lo24 = -(one <<< 24);
    hi24 = (one <<< 24) - one;
    count = wide_t'(384);
    mo_singular = 0;
    for (int ph = 0; ph < 4; ph++) begin
      sxx = wide_t'(mo_sum[ph][SUM_XX]);
      sxd = wide_t'(mo_sum[ph][SUM_XD]);
      sdd = wide_t'(mo_sum[ph][SUM_DD]);
      sx = wclamp(wide_t'(mo_sum[ph][SUM_X]), lo24, hi24);
      sd = wclamp(wide_t'(mo_sum[ph][SUM_D]), lo24, hi24);
      sxy = wide_t'(mo_sum[ph][SUM_XY]);
      sdy = wide_t'(mo_sum[ph][SUM_DY]);
      sy = wclamp(wide_t'(mo_sum[ph][SUM_Y]), lo24, hi24);
      cxx = count * sxx - sx * sx;
      cxd = count * sxd - sx * sd;
      cdd = count * sdd - sd * sd;
      cxy = count * sxy - sx * sy;
      cdy = count * sdy - sd * sy;
      s = 0;
      while (!(in24(cxx >>> s) && in24(cxd >>> s) && in24(cdd >>> s) && in24(cxy >>> s) && in24(cdy >>> s)))
        s++;
      axx = cxx >>> s;
      axd = cxd >>> s;
      add = cdd >>> s;
      axy = cxy >>> s;
      ady = cdy >>> s;
      det = axx * add - axd * axd;
      na = axy * add - axd * ady;
      nb = axx * ady - axd * axy;
      if (det <= 0) begin
        mo_singular = 1;
        alpha[ph] = 0;
        beta[ph] = 0;
        gamma[ph] = 0;
      end else begin
        alpha[ph] = wclamp((na <<< 24) / det, lo31, hi31);
        beta[ph] = wclamp((nb <<< 24) / det, lo31, hi31);
        t = (sy <<< 24) - alpha[ph] * sx - beta[ph] * sd;
        gamma[ph] = wclamp(t / (count * wide_t'(65536)), lo31, hi31);
      end
      mo_alpha[ph] = longint'(alpha[ph]);
      mo_beta[ph] = longint'(beta[ph]);
      mo_gamma[ph] = longint'(gamma[ph]);
    end
    abar = (alpha[0] + alpha[1] + alpha[2] + alpha[3]) >>> 2;
    bbar = (beta[0] + beta[1] + beta[2] + beta[3]) >>> 2;
    gbar = (gamma[0] + gamma[1] + gamma[2] + gamma[3]) >>> 2;
    if (abar < wide_t'(4096)) mo_singular = 1;
    mo_failed = !mo_found || mo_weak || mo_ambiguous || mo_singular;
    mo_new = active;
    if (!mo_failed) begin
      r = (one <<< 36) / abar;
      stepw = wide_t'(step_size);
      for (int ph = 0; ph < 4; ph++) begin
        eg = wclamp(((alpha[ph] - abar) * r) >>> 20, lo31, hi31);
        ec = wclamp(((beta[ph] - bbar) * r) >>> 20, lo31, hi31);
        eo = wclamp(((gamma[ph] - gbar) * r) >>> 14, lo31, hi31);
        dg = (-(stepw * eg)) >>> 7;
        dc = (-(stepw * ec)) >>> 8;
        dofs = (-(stepw * eo)) >>> 12;
        v = wclamp(wide_t'({1'b0, active[ph].gain}) + dg, wide_t'(0), wide_t'(262143));
        mo_new[ph].gain = v[17:0];
        v = wclamp(wide_t'($signed(active[ph].delay)) + dc, wide_t'(-32768), wide_t'(32767));
        mo_new[ph].delay = v[15:0];
        v = wclamp(wide_t'($signed(active[ph].offset)) + dofs, wide_t'(-131072), wide_t'(131071));
        mo_new[ph].offset = v[17:0];
      end
    end
  endfunction
