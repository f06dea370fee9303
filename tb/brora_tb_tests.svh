  // helpers for the runs

  function automatic logic [11:0] shadow_addr(input int p, input int f);
    return A_SHADOW + 12'(16 * p + 4 * f);
  endfunction

  task automatic clear_events();
    wr(A_EVENTS, 32'h7);
  endtask

  task automatic wait_irq(input int limit, output bit seen);
    int n;
    n = 0;
    while (irq !== 1'b1 && n < limit) begin
      @(step_ev);
      n++;
    end
    seen = (irq === 1'b1);
    upd_irq_step = step;
    upd_measured = upd_irq_step - upd_start_step;
  endtask

  task automatic check_reset_values();
    rd_check(A_ID, 32'h42524F44, "ID");
    rd_check(A_CONFIG, 0, "CONFIG");
    rd_check(A_COMMAND, 0, "COMMAND");
    rd_check(A_START_DELAY, 0, "START_DELAY");
    rd_check(A_STEP, 128, "STEP");
    rd_check(A_STATUS, 0, "STATUS");
    rd_check(A_EVENTS, 0, "EVENTS");
    rd_check(A_IRQ_ENABLE, 0, "IRQ_ENABLE");
    rd_check(A_LAG, 0, "LAG");
    rd_check(A_PEAK, 0, "PEAK");
    rd_check(A_UPDATE_CYCLES, 0, "UPDATE_CYCLES");
    rd_check(A_ABORT_CAUSE, 0, "ABORT_CAUSE");
    rd_check(A_REF_ADDR, 0, "REF_ADDR");
    for (int k = 0; k < 4; k++) rd_check(A_REF_DATA + 12'(4 * k), 0, "REF_DATA");
    rd_check(A_OBS_ADDR, 0, "OBS_ADDR");
    rd_check(A_OBS_DATA, 0, "OBS_DATA0");
    rd_check(A_OBS_DATA + 12'd4, 0, "OBS_DATA1");
    rd_check(A_REVISION, REVISION, "REVISION");
    check_set(A_ACTIVE, identity_set(), "ACTIVE after reset");
    check_set(A_SHADOW, identity_set(), "SHADOW after reset");
    for (int i = 0; i < 12; i++) rd_check(A_FIT + 12'(16 * (i / 3) + 4 * (i % 3)), 0, "FIT after reset");
    if (irq !== 1'b0) fail("irq high after reset");
  endtask

  // REVISION reads over the next n core cycles
  task automatic revision_reads(input int n, input int spacing, input string what, input bit busy_expected);
    int last;
    logic [31:0] status;
    last = step + n;
    while (step + spacing + 40 < last) begin
      rd_check(A_REVISION, REVISION, what);
      wait_steps(spacing);
    end
    if (busy_expected) begin
      rd(A_STATUS, status);
      if (status[0] !== 1'b1) fail($sformatf("STATUS %08h: the update ended before the REVISION reads did", status));
    end
    while (step < last) @(step_ev);
  endtask

  // a write that resets meet once it is presented
  task automatic reset_into_write(input logic [11:0] addr, input logic [31:0] data, input int delay_steps,
                                  input bit core, input bit orx, input bit axi, input real extra_ns);
    logic [1:0] resp;
    bit dropped;
    f1_only_until = 0;
    wr_accepted = 0;
    fork
      axi_write(addr, data, resp, dropped);
    join_none
    wait (wr_busy);
    if (delay_steps > 0) wait_steps(delay_steps);
    if (extra_ns > 0.0) #(extra_ns);
    pulse_resets(core, orx, axi);
    wait (!wr_busy);
    note($sformatf("write to %03h met by resets %0d%0d%0d after %0d steps: %s", addr, core, orx, axi, delay_steps,
                   dropped ? "dropped" : $sformatf("answered %0d", resp)));
  endtask

  // sustained F1 traffic with one full update in closed loop
  task automatic test_workload();
    int s0;
    int valid_words;
    set_watchdog(1, 9000);
    setup(200, 128, 1);
    invalid_permille = 20;
    marker_every = 256;
    wait_steps(600);
    start_update(1100);
    revision_reads(2200, 150, "REVISION in the first 2,200 cycles of an update", 1);
    sustain = 1;
    s0 = step + 1;
    revision_reads(4096, 250, "REVISION under sustained traffic", 1);
    sustain = 0;
    wait_done(UPDATE_LIMIT);
    finish_update(END_MODEL, 0);
    valid_words = 0;
    for (int s = s0 + 10; s < s0 + 4106; s++) if (out_ok[s] === 1'b1) valid_words++;
    do_swap();
    wait_steps(20);
    rd_check(A_EVENTS, 4, "EVENTS after a swap");
    clear_events();
    check_set(A_ACTIVE, m_active, "ACTIVE after the swap");
    wait_steps(1500);
    $display("FIGURE samples_per_cycle %0.3f", 8.0 * valid_words / 4096.0);
  endtask

  // the same in F2, with auto-swap
  task automatic test_f2();
    set_watchdog(1, 5000);
    setup(200, 160, 1);
    invalid_permille = 15;
    marker_every = 256;
    m_auto = 1;
    switch_clock(1);
    rd_check(A_CONFIG, 3, "CONFIG");
    wait_steps(400);

    // loop lag in the second of four lag lanes, where the signal's
    // neighbouring lags come close in rank
    run_update(1099);
    if (last_d_true % 4 != 1 || m_lag != last_d_true)
      fail($sformatf("bench error: loop lag %0d and lag %0d, expected one lag in the second lane", last_d_true, m_lag));
    wait_steps(1500);
    check_set(A_ACTIVE, m_active, "ACTIVE after the auto-swap");
  endtask

  // F1 to F2 and back under traffic, the second switch during an update
  task automatic test_switch();
    logic [31:0] status;
    set_watchdog(1, 5000);
    setup(200, 128, 1);
    invalid_permille = 10;
    marker_every = 40;
    wait_steps(300);
    switch_clock(1);
    wait_steps(300);
    rd_check(A_CONFIG, 1, "CONFIG after the switch to F2");
    rd_check(A_REVISION, REVISION, "REVISION after the switch to F2");
    start_update(1100);
    wait_steps(2500);
    rd(A_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS %08h, expected busy during the update", status));
    rd_check(A_REVISION, REVISION, "REVISION during an update in F2");
    switch_clock(0);
    wait_done(UPDATE_LIMIT);
    note($sformatf("clk_sel change: done seen %0d core cycles after the start", upd_measured));
    finish_update(END_ABORT, 2);
    wait_steps(400);
    rd_check(A_CONFIG, 0, "CONFIG after the switch to F1");
    rd_check(A_REVISION, REVISION, "REVISION after the switch to F1");

    // core_clk phases in both directions, where the run has the probe
    if (core_probe_built) begin
      if (core_dir_phases[1] < 64 || core_dir_phases[2] < 64)
        fail($sformatf("the core_clk probe saw %0d phases from F1 to F2 and %0d from F2 to F1, fewer than 64",
                       core_dir_phases[1], core_dir_phases[2]));
    end else begin
      note("core_clk has no probe in this build, so only its rises are checked, through axi_aclk");
    end
  endtask

  // rst_core_n alone
  task automatic test_reset_core();
    coef_set_t coefs;
    logic [31:0] value;
    set_watchdog(2, 6000);
    setup(200, 128, 1);
    coefs = random_set(6000, 3000, 800);
    write_shadow(coefs);
    do_swap();
    clear_events();
    invalid_permille = 10;
    marker_every = 128;
    wait_steps(300);

    // a start in flight is answered and not replayed
    reset_into_write(A_COMMAND, 32'h1, 0, 1, 0, 0, 0.3);
    wr(A_START_DELAY, 77);
    rd_check(A_START_DELAY, 77, "START_DELAY written in the first cycle after rst_core_n");
    rd_check(A_REVISION, REVISION, "REVISION after rst_core_n during a start");
    m_start_delay = 77;
    for (int i = 0; i < 3; i++) begin
      rd_check(A_STATUS, 0, "STATUS after rst_core_n during a start");
      wait_steps(50);
    end
    rd_check(A_EVENTS, 0, "EVENTS after rst_core_n");
    rd_check(A_STEP, 128, "STEP after rst_core_n");
    check_set(A_ACTIVE, identity_set(), "ACTIVE after rst_core_n");
    check_set(A_SHADOW, identity_set(), "SHADOW after rst_core_n");

    // a switch to F2 in flight leaves the block in F1
    for (int k = 0; k < 7; k++) begin
      sw_lo[sw_count] = step + 1;
      sw_hi[sw_count] = NEVER;
      sw_count++;
      reset_into_write(A_CONFIG, 32'h1, k, 1, 0, 0, (k % 2) ? 0.3 : 0.0);
      sw_hi[sw_count - 1] = step + 1;
      rd_check(A_CONFIG, 0, "CONFIG after rst_core_n met a switch to F2");
      rd_check(A_REVISION, REVISION, "REVISION after rst_core_n met a switch to F2");
      wait_steps(160);
    end

    // mid-traffic, with a transfer in the first cycle after the reset
    coefs = random_set(6000, 3000, 800);
    write_shadow(coefs);
    do_swap();
    wait_steps(200);
    pulse_resets(1, 0, 0);
    fork
      wr(shadow_addr(2, 0), 32'h1F000);
      rd_check(A_REVISION, REVISION, "REVISION read in the first cycle after rst_core_n");
    join
    m_shadow[2].gain = 18'h1F000;
    rd_check(shadow_addr(2, 0), 32'h1F000, "SHADOW_GAIN[2] written in the first cycle after rst_core_n");
    check_set(A_ACTIVE, identity_set(), "ACTIVE after rst_core_n");
    wait_steps(300);

    // mid-capture, then an immediate restart
    setup(200, 128, 1);
    start_update(1100);
    wait_steps(900);
    pulse_resets(1, 0, 0);
    setup(200, 128, 1);
    rd_check(A_EVENTS, 0, "EVENTS after rst_core_n during an update");
    rd_check(A_STATUS, 0, "STATUS after rst_core_n during an update");
    rd_check(A_REVISION, REVISION, "REVISION after rst_core_n in mid-capture");
    run_update(1100);
    wait_steps(200);
  endtask

  // rst_axi_n alone, and rst_orx_n during an update
  task automatic test_reset_orx_axi();
    coef_set_t coefs;
    logic [31:0] value;
    logic [31:0] old_offset;
    logic [31:0] new_offset;
    logic [1:0] resp;
    bit dropped;
    bit seen;
    bit orx_read_done;
    set_watchdog(2, 4000);
    setup(200, 128, 5);
    coefs = random_set(6000, 3000, 800);
    write_shadow(coefs);
    do_swap();
    invalid_permille = 10;
    marker_every = 128;
    wait_steps(50);
    if (irq !== 1'b1) fail("irq low with EVENTS.swapped set and enabled");

    // a write in flight
    old_offset = field_value(m_shadow, 2, 2);
    new_offset = 32'h0002_2345;
    reset_into_write(shadow_addr(2, 2), new_offset, 0, 0, 0, 1, 0.3);
    rd_check(A_START_DELAY, 200, "START_DELAY read in the first cycle after rst_axi_n");
    rd_check(A_REVISION, REVISION, "REVISION after rst_axi_n met a write");
    wait_aclk(16);
    if (irq !== 1'b1) fail("irq did not return after rst_axi_n with EVENTS.swapped set");
    rd(shadow_addr(2, 2), value);
    if (value === 32'hFFFE_2345) m_shadow[2].offset = 18'h22345;
    else if (value !== old_offset) fail($sformatf("SHADOW_OFFSET[2] reads %08h after a write dropped by rst_axi_n, expected %08h or %08h", value, old_offset, 32'hFFFE_2345));
    check_set(A_SHADOW, m_shadow, "SHADOW after rst_axi_n");
    check_set(A_ACTIVE, m_active, "ACTIVE after rst_axi_n");
    rd_check(A_STEP, 128, "STEP after rst_axi_n");
    rd_check(A_IRQ_ENABLE, 5, "IRQ_ENABLE after rst_axi_n");
    rd_check(A_EVENTS, 4, "EVENTS after rst_axi_n");

    // a read in flight
    rd_accepted = 0;
    fork
      begin
        logic [31:0] data;
        axi_read(A_STATUS, data, resp, dropped);
      end
    join_none
    wait (rd_busy);
    wait_aclk(1);
    #0.3;
    pulse_resets(0, 0, 1);
    wait (!rd_busy);
    rd_check(A_STEP, 128, "STEP read in the first cycle after rst_axi_n");
    rd_check(A_REVISION, REVISION, "REVISION after rst_axi_n met a read");
    clear_events();
    wait_aclk(6);
    if (irq !== 1'b0) fail("irq high after EVENTS was cleared");

    // rst_orx_n mid-capture, then an immediate restart
    wr(A_IRQ_ENABLE, 1);
    m_irq_enable = 1;
    start_update(1100);
    wait_steps(700);
    orx_read_done = 0;
    fork
      begin
        pulse_resets(0, 1, 0);
        rd_check(A_REVISION, REVISION, "REVISION read in the first cycle after rst_orx_n");
        orx_read_done = 1;
      end
    join_none
    wait_irq(UPDATE_LIMIT, seen);
    if (!seen) fail("no done event after rst_orx_n during an update");
    wait (orx_read_done);
    note($sformatf("rst_orx_n: done seen %0d core cycles after the start", upd_measured));
    rd_check(A_ABORT_CAUSE, 1, "ABORT_CAUSE after rst_orx_n");
    rd(A_STATUS, value);
    if (value[10:8] !== 3'd2 || value[0] !== 1'b0) fail($sformatf("STATUS %08h after rst_orx_n, expected aborted", value));
    rd_check(A_EVENTS, 3, "EVENTS after rst_orx_n");
    check_set(A_SHADOW, m_copy, "SHADOW after an aborted update");
    upd_running = 0;
    done_events++;
    clear_events();
    wait (rst_orx_n);
    start_update(1100);

    // rst_axi_n during the update, with a read in flight
    wait_steps(3000);
    fork
      begin
        logic [31:0] data;
        axi_read(A_STATUS, data, resp, dropped);
      end
    join_none
    wait (rd_busy);
    wait_aclk(1);
    pulse_resets(0, 0, 1);
    wait (!rd_busy);
    rd_check(A_REVISION, REVISION, "REVISION read in the first cycle after rst_axi_n during an update");
    rd(A_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS %08h, the update stopped at rst_axi_n", value));
    wait_done(UPDATE_LIMIT);
    finish_update(END_MODEL, 0);
    wait_steps(200);
  endtask

  // all resets together, from a random state and across transfers
  task automatic test_reset_all();
    coef_set_t coefs;
    logic [31:0] value;
    int t2;
    int n;
    set_watchdog(1, 40000);
    setup(rnd_range(0, 255), rnd_range(0, 511), rnd_range(0, 7));
    coefs = random_set(8000, 5000, 2000);
    write_shadow(coefs);
    if (rnd() % 2) do_swap();
    coefs = random_set(8000, 5000, 2000);
    write_shadow(coefs);
    m_auto = rnd() % 2;
    invalid_permille = 20;
    marker_every = 128;
    if (rnd() % 2) switch_clock(1);
    else wr(A_CONFIG, {30'd0, m_auto, 1'b0});
    wr(A_REF_ADDR, rnd_range(0, 2047));
    wr(A_OBS_ADDR, rnd_range(0, 383));
    start_update(rnd_range(600, 1400));
    wait_steps(rnd_range(300, 3000));
    reset_into_write(shadow_addr(1, 0), 32'h1ABCD, 1, 1, 1, 1, 0.0);
    check_reset_values();

    // across a register write
    for (int k = 0; k < 12; k++) begin
      sw_lo[sw_count] = step + 1;
      sw_hi[sw_count] = NEVER;
      sw_count++;
      reset_into_write(A_CONFIG, 32'h1, k, 1, 1, 1, (k % 2) ? 0.3 : 0.0);
      sw_hi[sw_count - 1] = step + 1;
      rd_check(A_CONFIG, 0, "CONFIG after all resets met a switch to F2");
      rd_check(A_STATUS, 0, "STATUS after all resets");
      wait_steps(40);
    end
    wait_steps(160);

    // across the observation request
    for (int k = 0; k < 32; k += 2) begin
      start_update(1100);
      wait_steps(k);
      if (k % 4 == 2) #0.3;
      pulse_resets(1, 1, 1);
      rd_check(A_STATUS, 0, "STATUS after all resets during an update");
      rd_check(A_EVENTS, 0, "EVENTS after all resets during an update");
      wait_steps(20);
    end

    // across the observation acknowledge
    start_update(1100);
    n = 0;
    value = 32'h10;
    while (value[6:4] == 3'd1 && n < 1000) begin
      rd(A_STATUS, value);
      n++;
    end
    t2 = step - upd_start_step;
    if (value[6:4] != 3'd2) fail($sformatf("STATUS %08h: the capture stage did not end", value));
    note($sformatf("capture stage left %0d core cycles after the start", t2));

    // the lag search follows the whole reference capture of 2,048 words,
    // even when the observation capture ends first
    if (t2 < 2048) fail($sformatf("STATUS.stage 2 read %0d core cycles after the start, before the 2,048 reference words", t2));
    pulse_resets(1, 1, 1);
    for (int k = t2 - 21; k <= t2 + 6; k += 3) begin
      start_update(1100);
      while (step < upd_start_step + k) @(step_ev);
      if (k % 2) #0.3;
      pulse_resets(1, 1, 1);
      rd_check(A_STATUS, 0, "STATUS after all resets near the capture end");
      wait_steps(20);
    end

    // a full update after all of it
    setup(200, 128, 1);
    run_update(1100);
    wait_steps(200);
  endtask

  // requests that meet
  task automatic test_collide();
    coef_set_t coefs;
    logic [31:0] value;
    logic [31:0] ref_word [4];
    logic [31:0] obs_word [2];
    logic [31:0] v1;
    logic [31:0] v2;
    int d1;
    int uc1;
    int last_clear;
    int n;
    bit phys;
    logic [1:0] resp;
    bit dropped;
    set_watchdog(2, 4000);
    setup(200, 200, 1);

    // a write to REVISION leaves it unchanged. The interface gives no response
    // for a write to a read-only register, so the response is only printed
    axi_write(A_REVISION, ~REVISION, resp, dropped);
    if (dropped) fail("write to REVISION dropped");
    note($sformatf("write to REVISION answered %0d", resp));
    rd_check(A_REVISION, REVISION, "REVISION after a write to it");

    coefs = random_set(4000, 3000, 600);
    write_shadow(coefs);
    do_swap();
    wait_steps(10);
    rd_check(A_EVENTS, 4, "EVENTS after a swap");
    wr(A_EVENTS, 32'h4);
    invalid_permille = 10;
    marker_every = 256;
    wait_steps(200);
    run_update(1100);
    d1 = last_d_true;
    uc1 = last_uc;

    wr(A_REF_ADDR, 3);
    for (int k = 0; k < 4; k++) rd(A_REF_DATA + 12'(4 * k), ref_word[k]);
    wr(A_OBS_ADDR, 5);
    for (int k = 0; k < 2; k++) rd(A_OBS_DATA + 12'(4 * k), obs_word[k]);

    // start and swap in one write
    coefs = random_set(4000, 3000, 600);
    write_shadow(coefs);
    start_update(1100 + d1 - 12, 32'h3);
    wait_steps(300);
    check_set(A_SHADOW, m_shadow, "SHADOW copied from the new active set");
    check_set(A_ACTIVE, m_active, "ACTIVE after start and swap");

    // refused while busy
    wr_resp(shadow_addr(1, 0), 32'h21000, SLVERR);
    wr_resp(shadow_addr(2, 1), 32'h0123, SLVERR);
    wr_resp(shadow_addr(3, 2), 32'h0456, SLVERR);
    check_set(A_SHADOW, m_shadow, "SHADOW after refused writes");
    wr_resp(A_COMMAND, 32'h2, SLVERR);
    wr_resp(A_COMMAND, 32'h1, SLVERR);
    wr_resp(A_COMMAND, 32'h3, SLVERR);
    rd(A_STATUS, value);
    if (value[0] !== 1'b1 || value[16] !== m_phys) fail($sformatf("STATUS %08h after refused commands", value));
    wr_resp(A_REF_ADDR, 9, SLVERR);
    rd_check(A_REF_ADDR, 3, "REF_ADDR after a refused write");
    for (int k = 0; k < 4; k++) rd_check(A_REF_DATA + 12'(4 * k), ref_word[k], "REF_DATA after a refused REF_ADDR write");
    wr_resp(A_OBS_ADDR, 7, SLVERR);
    rd_check(A_OBS_ADDR, 5, "OBS_ADDR after a refused write");
    for (int k = 0; k < 2; k++) rd_check(A_OBS_DATA + 12'(4 * k), obs_word[k], "OBS_DATA after a refused OBS_ADDR write");
    wr(A_CONFIG, {30'd0, m_auto, m_sel});
    rd(A_EVENTS, value);
    if (value !== 32'h4) fail($sformatf("EVENTS %08h during the update, expected swapped", value));
    wr(A_EVENTS, 32'h4);

    // clearing writes around the done event
    while (step < upd_start_step + uc1 - 40) @(step_ev);
    n = 0;
    last_clear = 0;
    value = 32'h1;
    while (value[0] == 1'b1 && n < 400) begin
      wr(A_EVENTS, 32'h1);
      last_clear = wr_accept_step;
      rd(A_STATUS, value);
      n++;
    end
    upd_irq_step = step;
    upd_measured = upd_irq_step - upd_start_step;
    finish_update(END_MODEL, 0, 0, 1, last_clear);

    // read and write in one cycle
    v1 = rnd_range(1, 255);
    fork
      wr(A_START_DELAY, v1);
      begin
        rd(A_START_DELAY, v2);
        if (v2 !== v1) fail($sformatf("read beside a write of START_DELAY returned %08h, expected %08h", v2, v1));
      end
    join
    m_start_delay = v1;
    v1 = 32'hFFFF_E123;
    fork
      wr(shadow_addr(0, 2), v1);
      begin
        rd(shadow_addr(0, 2), v2);
        if (v2 !== v1) fail($sformatf("read beside a write of SHADOW_OFFSET[0] returned %08h, expected %08h", v2, v1));
      end
    join
    m_shadow[0].offset = v1[17:0];

    // two swaps back to back
    coefs = random_set(4000, 3000, 600);
    write_shadow(coefs);
    phys = m_phys;
    do_swap();
    do_swap();
    wait_steps(20);
    rd(A_STATUS, value);
    if (value[16] !== phys) fail($sformatf("STATUS.active_set %0d after two swaps, expected %0d", value[16], phys));
    check_set(A_ACTIVE, m_active, "ACTIVE after two swaps");

    // each clearing write clears its own bits
    rd_check(A_EVENTS, 4, "EVENTS after swaps");
    wr(A_EVENTS, 32'h3);
    rd_check(A_EVENTS, 4, "EVENTS after clearing done and aborted");
    wr(A_EVENTS, 32'h4);
    rd_check(A_EVENTS, 0, "EVENTS after clearing swapped");
    wait_steps(300);
  endtask

  // offset-only swaps, and two updates without a swap
  task automatic test_swap();
    coef_set_t coefs;
    coef_set_t first;
    coef_set_t active;
    int d1;
    int c1;
    int c2;
    set_watchdog(2, 3000);
    setup(200, 128, 1);
    invalid_permille = 10;
    marker_every = 256;
    wait_steps(300);

    // two updates without a swap start from one active set
    active = m_active;
    run_update(1100);
    first = m_shadow;
    d1 = last_d_true;

    // the second loop lag lands up to 16 samples above its aim, and must stay in range
    run_update(1100 + d1 - 1000);
    if (last_d_true > 1023) fail($sformatf("bench error: loop lag %0d is outside the lag range", last_d_true));
    for (int p = 0; p < 4; p++) begin
      c1 = int'(first[p].gain) - int'(active[p].gain);
      c2 = int'(m_shadow[p].gain) - int'(active[p].gain);
      note($sformatf("phase %0d: gain correction %0d, then %0d", p, c1, c2));
      if ((c2 - c1 > (c1 < 0 ? -c1 : c1) / 4 + 8) || (c1 - c2 > (c1 < 0 ? -c1 : c1) / 4 + 8))
        fail($sformatf("phase %0d: the second update without a swap corrects gain by %0d, the first by %0d", p, c2, c1));
    end
    do_swap();
    wait_steps(100);

    // swaps that change one field, offsets first
    for (int i = 5; i >= 0; i--) begin
      coefs = m_shadow;
      for (int p = 0; p < 4; p++) begin
        if (i % 3 == 0) coefs[p].gain = 18'(131072 + rnd_range(-9000, 9000));
        if (i % 3 == 1) coefs[p].delay = 16'(rnd_range(-20000, 20000));
        if (i % 3 == 2) coefs[p].offset = 18'(rnd_range(-8000, 8000));
        wr(shadow_addr(p, i % 3), field_value(coefs, p, i % 3));
      end
      m_shadow = coefs;
      do_swap();
      wait_steps(150);
    end
    clear_events();
    wait_steps(200);
  endtask

  // first irq after a start, polled from its handshake on
  task automatic watch_irq(output int irq_step);
    int n;
    @(wr_accept_ev);
    n = 0;
    while (irq !== 1'b1 && n < UPDATE_LIMIT) begin
      @(step_ev);
      n++;
    end
    irq_step = step;
  endtask

  task automatic close_early_abort(input int irq_step, input int cause, input string what, input bit before_capture = 0);
    upd_irq_step = irq_step;
    upd_measured = upd_irq_step - upd_start_step;
    if (irq !== 1'b1) fail($sformatf("%s: no irq within %0d core cycles of the start", what, UPDATE_LIMIT));
    note($sformatf("%s: done seen %0d core cycles after the start", what, upd_measured));
    finish_update(END_ABORT, cause, 1);
    if (before_capture && last_uc > 10)
      fail($sformatf("%s: UPDATE_CYCLES %0d after an abort before the reference capture, expected at most 10", what, last_uc));
  endtask

  // rst_orx_n held low at the start, or asserted for its minimum length a
  // number of core cycles after the handshake of the start
  task automatic abort_by_orx_reset(input int delay, input bit held, input logic [31:0] command);
    int irq_step;
    write_shadow(random_set(6000, 3000, 800));
    if (held) rst_orx_n = 1'b0;
    fork
      start_update(1100, command);
      watch_irq(irq_step);
      if (!held) begin
        @(wr_accept_ev);
        while (step < wr_accept_step + delay) @(step_ev);
        pulse_resets(0, 1, 0);
      end
    join
    close_early_abort(irq_step, 1, held ? "rst_orx_n low at the start" :
                      $sformatf("rst_orx_n %0d core cycles after the start (command %0d)", delay, command), held);
    rst_orx_n = 1'b1;
    wait_steps(20);
  endtask

  // a clock switch written at the earliest that the bus allows after the
  // start (the next write's handshake comes 8 core cycles after the start's),
  // or a number of axi_aclk cycles later
  task automatic abort_by_clock_select(input int extra);
    int irq_step;
    int start_step;
    write_shadow(random_set(6000, 3000, 800));
    fork
      start_update(1100);
      watch_irq(irq_step);
      begin
        @(wr_accept_ev);
        start_step = wr_accept_step;

        // the bus process takes one write at a time, so the start's
        // exchange with its caller must end first
        wait (!wr_busy && !ws_req && !ws_ack);
        repeat (extra) @(posedge axi_aclk);
        switch_clock(!m_sel, 1);
      end
    join
    close_early_abort(irq_step, 2, $sformatf("clk_sel written %0d core cycles after the start", wr_accept_step - start_step));
  endtask

  // aborted captures
  task automatic test_abort();
    logic [31:0] status;
    int dq;
    int tries;
    bit seen;
    set_watchdog(5, 60000);
    setup(200, 128, 1);
    invalid_permille = 10;
    marker_every = 256;
    wait_steps(300);
    run_update(1100);
    dq = last_dq;

    // obs_valid low in the first capture cycle only
    tries = 0;
    seen = 0;
    while (!seen && tries < 3) begin
      start_update(1100);
      obs_low_lo = upd_issue_q + dq;
      obs_low_hi = upd_issue_q + dq;
      wait_done(UPDATE_LIMIT);
      note($sformatf("obs_valid low in orx cycle %0d: done seen %0d core cycles after the start", obs_low_lo, upd_measured));
      rd(A_STATUS, status);
      seen = (status[10:8] == 3'd2);
      if (seen) begin
        finish_update(END_ABORT, 4, 1);
      end else begin
        finish_update(END_MODEL, 0);
        if (last_dq <= dq) fail($sformatf("obs_valid low in capture cycle %0d did not abort the update", dq - last_dq));
        note($sformatf("obs_valid low at orx cycle %0d came before the capture, which started at %0d", obs_low_lo, upd_issue_q + last_dq));
        dq = last_dq;
      end
      obs_low_lo = -1;
      obs_low_hi = -2;
      tries++;
    end
    if (!seen) fail("the first capture cycle was not met in three tries");

    // obs_valid low in a middle cycle
    start_update(1100);
    obs_low_lo = upd_issue_q + dq + 190;
    obs_low_hi = upd_issue_q + dq + 190;
    wait_done(UPDATE_LIMIT);
    note($sformatf("obs_valid low in a middle cycle: done seen %0d core cycles after the start", upd_measured));
    finish_update(END_ABORT, 4, 1);
    obs_low_lo = -1;
    obs_low_hi = -2;

    // obs_valid already low at the start
    obs_low_lo = orx_q;
    obs_low_hi = NEVER;
    wait_steps(40);
    start_update(1100);
    obs_low_hi = upd_issue_q + dq + 20;
    wait_done(UPDATE_LIMIT);
    note($sformatf("obs_valid low from the start: done seen %0d core cycles after the start", upd_measured));
    finish_update(END_ABORT, 4, 1);
    obs_low_lo = -1;
    obs_low_hi = -2;

    // aborts in the first cycles of an update, each leaving the shadow set
    // as copied from the active set; a start with a swap copies the new set
    abort_by_orx_reset(0, 1, 32'h1);
    for (int delay = 0; delay <= 10; delay++) abort_by_orx_reset(delay, 0, 32'h1);
    for (int delay = 0; delay <= 2; delay += 2) abort_by_orx_reset(delay, 0, 32'h3);
    for (int extra = 0; extra <= 2; extra++) abort_by_clock_select(extra);
    if (m_sel) switch_clock(0);

    // a full update after the aborts
    wait_steps(100);
    run_update(1100);
    wait_steps(200);
  endtask

  // near full-scale high-frequency tone, then a loop delay outside the lag
  // range. A tone alone makes lags of other DAC phases score alike, so the
  // broadband noise on it is strong enough to keep the lag unambiguous, while
  // the clipped sum still drives the least-squares sums toward 2^39
  task automatic test_tone();
    coef_set_t coefs;
    int d1;
    set_watchdog(4, 2800);
    gen_mode = 1;
    orx_scale = 1.0 / 18.0;
    invalid_permille = 0;
    marker_every = 512;
    setup(200, 128, 1);
    coefs = identity_set();
    for (int p = 0; p < 4; p++) begin
      coefs[p].gain = 18'd138936;
      coefs[p].delay = 16'(rnd_range(-2000, 2000));
      coefs[p].offset = 18'(rnd_range(-400, 400));
    end
    write_shadow(coefs);
    do_swap();
    clear_events();
    wait_steps(300);
    expect_true_lag = 0;
    run_update(1100);
    d1 = last_d_true;
    if (m_result != RESULT_WRITTEN)
      fail($sformatf("bench error: the tone's update at lag %0d is not written, so its sums are not checked", mo_lag));
    if (sums_max < SUMS_LARGE)
      fail($sformatf("bench error: the largest least-squares sum %0d is below %0d", sums_max, SUMS_LARGE));
    $display("FIGURE largest_sum %0d", sums_max);
    run_update(1100 + d1 - 1060);
    if (last_d_true <= 1023) fail($sformatf("bench error: loop lag %0d is not outside the lag range", last_d_true));

    // small white signal with its lag in the last of four lag lanes: every
    // |C(d)| stays below 2^19, so a wrong high bit in any lane's correlation
    // sum moves LAG, and PEAK comes from the lane that is ranked last
    write_shadow(identity_set());
    do_swap();
    wait_steps(20);
    clear_events();
    gen_mode = 3;
    orx_scale = 1.0 / 16.0;
    expect_true_lag = 1;
    wait_steps(300);
    run_update(1101);
    if (last_d_true % 4 != 3 || m_lag != last_d_true)
      fail($sformatf("bench error: loop lag %0d and lag %0d, expected one lag in the last lane", last_d_true, m_lag));
    if (4 * m_peak + 3 >= longint'(1) <<< 19)
      fail($sformatf("bench error: PEAK %0d is not below 2^17", m_peak));

    // white signal of a few LSB through a feedback path of gain 1/8 and no
    // other error, which must be written. The winner's E, its |C| and the
    // ORX energy Y then have their leading ones at bits 14, 11 and 8, at the
    // low end of the log's input range
    white_amp = 33;
    ideal_feedback();
    orx_scale = 1.0 / 8.0;
    wait_steps(300);
    run_update(1100);
    if (m_result != RESULT_WRITTEN)
      fail($sformatf("bench error: the update of the small white signal at lag %0d is not written", mo_lag));
    if (bit_length(37'(mo_energy[mo_lag])) != 15 || bit_length(37'(corr_magnitude(mo_lag))) != 12 ||
        bit_length(37'(mo_orx_energy)) != 9)
      fail($sformatf("bench error: E %0d, |C| %0d and Y %0d of the small white signal miss bits 14, 11 and 8",
                     mo_energy[mo_lag], corr_magnitude(mo_lag), mo_orx_energy));
    wait_steps(200);
  endtask

  function automatic longint corr_magnitude(input int d);
    return (mo_corr[d] < 0) ? -mo_corr[d] : mo_corr[d];
  endfunction

  // review case S3: a quarter-rate carrier whose envelope rises through the
  // correlation window, so that |C(d0+2)| exceeds |C(d0)| at the loop lag d0.
  // Lags an even number of samples from d0 score alike, so the winner is one
  // of them and a lag of another DAC phase fails the update
  task automatic test_envelope();
    int dq;
    longint window_start;
    logic [31:0] value;
    set_watchdog(2, 3000);
    setup(200, 128, 1);
    invalid_permille = 0;
    marker_every = 256;
    wait_steps(300);

    // the first update shows where the observation window falls after a start
    run_update(1100);
    dq = last_dq;

    // burst from the first window sample to two samples past the last one
    gen_mode = 2;
    sustain = 1;
    expect_true_lag = 0;
    wait_steps(100);
    start_update(1100);
    window_start = 4 * longint'(upd_k) * longint'(upd_issue_q + dq) + upd_base - 80;
    if (8 * longint'(step) + 8 > window_start)
      fail($sformatf("bench error: the stream has passed sample %0d, where the burst starts", window_start));
    burst_start = window_start;
    burst_peak = window_start + 64 * upd_k - upd_k + 2;
    wait_done(UPDATE_LIMIT);
    finish_update(END_MODEL, 0);
    sustain = 0;
    gen_mode = 0;
    if (last_dq != dq) note($sformatf("the window fell %0d samples away from the burst", 4 * upd_k * (last_dq - dq)));
    if (last_d_true < 2 || last_d_true > 1019)
      fail($sformatf("bench error: loop lag %0d leaves no room for the lags around it", last_d_true));
    else begin
      note($sformatf("burst: |C| at d0 - 2, d0, d0 + 2 and d0 + 4 for the loop lag d0 = %0d: %0d %0d %0d %0d", last_d_true,
                     corr_magnitude(last_d_true - 2), corr_magnitude(last_d_true), corr_magnitude(last_d_true + 2),
                     corr_magnitude(last_d_true + 4)));
      if (corr_magnitude(last_d_true + 2) <= corr_magnitude(last_d_true))
        fail("bench error: |C(d0 + 2)| does not exceed |C(d0)|, so the burst does not show case S3");
      if ((mo_lag - last_d_true) % 2 != 0)
        fail($sformatf("bench error: the lag search of the plan finds %0d, an odd number of samples from the loop lag %0d",
                       mo_lag, last_d_true));
      if (!mo_ambiguous)
        fail($sformatf("bench error: the rival lag %0d does not make the burst ambiguous", mo_rival));
    end
    rd(A_STATUS, value);
    if (value[10:8] !== 3'(RESULT_FAILED)) fail($sformatf("STATUS %08h after the burst, expected a failed update", value));
    wait_steps(200);
  endtask

  // loop delay that puts the loop lag at a target for a start delay of 60,
  // with the feedback model anchored at the phase of orx_clk that
  // align_to_orx gives. The offsets are the capture latencies seen on this
  // bench; other start delays land within one orx_clk cycle of samples
  function automatic int loop_for_lag(input int lag);
    return 8 * m_start_delay - lag + (mode_f2 ? -36 : -12);
  endfunction

  // an update whose stimulus changes to gen_mode from the word after the
  // start is accepted, with the quarter-rate envelope counted from there
  task automatic start_with_signal(input int loop_delay, input int mode);
    fork
      start_update(loop_delay);
      begin
        @(wr_accept_ev);
        gen_mode = mode;
        carrier_origin = 8 * longint'(step + 1);
      end
    join
  endtask

  task automatic ideal_feedback();
    for (int p = 0; p < 4; p++) begin
      dac_gain[p] = 1.0;
      dac_skew[p] = 0.0;
      dac_offset[p] = 0.0;
    end
    orx_scale = 1.0 / 16.0;
    orx_noise = 0;
  endtask

  // review cases S3 and S6: carriers under which lags of other DAC phases
  // score alike fail the update, and a broadband update still writes
  task automatic test_carrier();
    real saved_gain [4];
    real saved_skew [4];
    real saved_offset [4];
    int target;
    set_watchdog(5, 9000);
    for (int p = 0; p < 4; p++) begin
      saved_gain[p] = dac_gain[p];
      saved_skew[p] = dac_skew[p];
      saved_offset[p] = dac_offset[p];
    end
    expect_true_lag = 0;
    expect_loop_phase = 1;
    sustain = 1;

    // quarter-rate carrier with a rising envelope, every word valid, and a
    // feedback path with no error but the scale
    setup(140, 128, 1);
    ideal_feedback();
    wait_steps(300);
    for (int i = 0; i < 2; i++) begin
      target = rnd_range(200, 900);
      carrier_amp = real'(rnd_range(2500, 4500));
      carrier_slope = real'(rnd_range(800, 2000)) * 1.0e-6;
      note($sformatf("quarter-rate carrier: amplitude %0.0f, envelope slope %0.6f a sample, loop lag aimed at %0d",
                     carrier_amp, carrier_slope, target));
      align_to_orx();
      start_with_signal(loop_for_lag(target), 4);
      wait_done(UPDATE_LIMIT);
      finish_update(END_MODEL, 0);
      if (!mo_ambiguous) fail($sformatf("bench error: the quarter-rate carrier leaves lag %0d unambiguous", mo_lag));
      gen_mode = 0;
      wait_steps(200);
    end

    // steady carrier at a tenth of the DAC rate, in F2 and then F1, with
    // auto-swap from the identity set and DAC phase errors in the loop
    setup(60, 128, 1);
    for (int p = 0; p < 4; p++) begin
      dac_gain[p] = 1.0 + real'(rnd_range(-400, 400)) * 1.0e-4;
      dac_skew[p] = real'(rnd_range(-200, 200)) * 1.0e-4;
      dac_offset[p] = real'(rnd_range(-40, 40));
    end
    orx_noise = 1;
    m_auto = 1;
    switch_clock(1);
    for (int i = 0; i < 2; i++) begin
      if (i == 1) switch_clock(0);
      carrier_amp = real'(rnd_range(5000, 9000));
      carrier_phase = real'(rnd_range(0, 6283)) * 1.0e-3;
      gen_mode = 5;
      wait_steps(100);
      target = rnd_range(244, 256);
      note($sformatf("tenth-rate carrier in %s: amplitude %0.0f, loop lag aimed at %0d", mode_f2 ? "F2" : "F1",
                     carrier_amp, target));
      align_to_orx();
      run_update(loop_for_lag(target));
      if (last_d_true < 240 || last_d_true > 272) fail($sformatf("bench error: loop lag %0d outside 240 to 272", last_d_true));
      if (!mo_ambiguous) fail($sformatf("bench error: the tenth-rate carrier leaves lag %0d unambiguous", mo_lag));
    end

    // broadband update in the same run, written within the bound
    gen_mode = 0;
    sustain = 0;
    invalid_permille = 10;
    marker_every = 256;
    for (int p = 0; p < 4; p++) begin
      dac_gain[p] = saved_gain[p];
      dac_skew[p] = saved_skew[p];
      dac_offset[p] = saved_offset[p];
    end
    orx_noise = 0;
    expect_true_lag = 1;
    wait_steps(300);
    align_to_orx();
    run_update(loop_for_lag(300));
    if (m_result != RESULT_WRITTEN) fail("bench error: the broadband update after the carriers is not written");
    if (upd_measured > UPDATE_BOUND) fail($sformatf("the broadband update took %0d core cycles, above %0d", upd_measured, UPDATE_BOUND));
    expect_loop_phase = 0;
    wait_steps(1500);
  endtask
