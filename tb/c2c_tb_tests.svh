  // RUN END
  localparam int R0 = 64;                     // first region of the directed cases, clear of the scenarios
  int res_cum [65536];
  int first_res = -1;
  int last_res = -1;

  initial begin
    for (int i = 0; i < 65536; i++) begin
      res_cum[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (cycle > 0 && cycle < 65536) begin
      res_cum[cycle] = res_cum[cycle - 1];
      if (outputs_judged && !core_in_reset) begin
        for (int l = 0; l < LANES; l++) begin
          if (res_valid[l] == 1'b1) begin
            res_cum[cycle]++;
            if (first_res < 0) begin
              first_res = cycle;
            end
            last_res = cycle;
          end
        end
      end
    end
  end

  task automatic expect_min(input int value, input int least, input string what);
    if (value < least) begin
      fail($sformatf("only %0d %s checked, at least %0d needed", value, what, least));
    end
  endtask

  function automatic bit bench_idle();
    for (int l = 0; l < LANES; l++) begin
      if (expect_head[l] != expect_tail[l] || drain_active[l] || row_open[l]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    core_idle(1);
    while (!bench_idle() && guard < 4000) begin
      core_idle(1);
      guard++;
    end
    core_idle(4);
  endtask

  task automatic finish_run();
    tstat_reader_stop();
    drain();
    core_idle(16);
    ring_idle(4);
    if (!bench_idle()) begin
      fail("result beats still expected at the end of the run");
    end
    finishing = 1'b1;
    $display("checked: %0d result beats (%0d with references), %0d status pulses, %0d tracker steps (%0d moved), %0d ring requests, %0d ring words forwarded, largest latency %0d cycles",
             beats_checked, refs_checked, trk_pulses, steps_checked, steps_taken, ring_requests, ring_forwarded, latency_max);
    if (gate_on) begin
      $display("clock gates: %0d lane edges judged, %0d delivered, %0d of them under scan_en", gate_judged, gate_delivered, gate_scan_edges);
    end
    tstat_report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Stops the background reads, reads once more and asks for enough judged reads.
  task automatic tstat_finish(input int reads, input int exact);
    tstat_reader_stop();
    tstat_check();
    expect_min(tstat_judged, reads, "TSTAT reads");
    expect_min(tstat_exact, exact, "exact TSTAT reads");
  endtask

  function automatic logic [63:0] plain_recipe();
    return recipe_word(P_MIN, P_MAX, 2, 5, 64);
  endfunction

  // A range of one pitch, so that tracking takes a step in every epoch with
  // products and the phase, and with it the coefficient row, stays put.
  function automatic logic [63:0] pinned_recipe(input int pitch);
    return recipe_word(pitch, pitch, 2, 31, 0);
  endfunction

  // WORKLOAD
  // Result pixels per ns between two cycles of a gapless stream.
  function automatic real rate_between(input int from, input int to);
    if (from < 0 || to - from < 1000 || to >= 65536) begin
      return 0.0;
    end
    return 2.0 * real'(res_cum[to] - res_cum[from]) / (real'(to - from) * period_ns);
  endfunction

  task automatic test_workload();
    int from;
    int to;
    real rate;
    max_cycles = 52000;
    start_up();
    tstat_reader_start(150, 900);
    run_scenario("workload");
    drain();
    from = first_res + 2 * EPOCH;
    to = last_res - 2 * EPOCH;
    rate = rate_between(from, to);
    $display("FIGURE gpixels_per_s %0.3f", rate);
    $display("FIGURE steady_from_ns %0.1f", real'(from) * period_ns);
    $display("FIGURE steady_to_ns %0.1f", real'(to) * period_ns);
    if (rate < 7.999) begin
      fail($sformatf("throughput %0.3f Gpixel/s in the scenario, 8.0 needed", rate));
    end

    // TRACKING ON AT THE FULL RATE
    setup_region(R0 + 1, to_fixed(517.3), plain_recipe());
    fill_table();
    ring_write(A_CTRL, 64'h1);
    pix_mode = MODE_CELLS;
    cell_pitch = 517.3;
    pulse_select(R0 + 1);
    core_idle(LEAD + 4);
    from = cycle + 300;
    drive_rows(8, 1100, 0);
    to = cycle;
    core_idle(1);
    drain();
    rate = rate_between(from, to);
    if (rate < 7.999) begin
      fail($sformatf("throughput %0.3f Gpixel/s with tracking on, 8.0 needed", rate));
    end
    expect_min(beats_checked, 60000, "result beats");
    tstat_finish(20, 20);
    tstat_expect_cases(11'b000_0000_0011);
  endtask

  // PITCH ENDS
  task automatic test_pitch_ends();
    real pitches [8];
    int pitch;
    int beats;
    max_cycles = 54000;
    start_up();
    tstat_reader_start(150, 900);
    run_scenario("pitch_ends");
    pitches[0] = 16.0;
    pitches[1] = 16.5;
    pitches[2] = 17.0;
    pitches[3] = 300.0;
    pitches[4] = 300.0 + 1.0 / 256.0;
    pitches[5] = 301.0;
    pitches[6] = 2047.75;
    pitches[7] = 2048.0;
    for (int i = 0; i < 8; i++) begin
      setup_region(R0 + 20 + i, to_fixed(pitches[i]), plain_recipe());
      load_phase(to_fixed(pitches[i]), 1'b0);
    end
    ring_write(A_CTRL, 64'h0);
    pix_mode = MODE_RANDOM;
    pulse_select(R0 + 20);
    core_idle(LEAD + 2);
    for (int i = 0; i < 8; i++) begin
      pitch = to_fixed(pitches[i]);
      beats = (pitch >>> 16) + 40;
      if (i < 7) begin
        select_after(beats - 24, R0 + 21 + i);
      end
      drive_row(beats, 0, 1);
    end
    core_idle(1);
    drain();
    $display("FIGURE latency_cycles %0d", latency_max);
    expect_min(latency_checked, 200, "latencies");
    expect_min(refs_checked, 2000, "beats with references");
    tstat_finish(20, 20);
    tstat_expect_cases(11'b000_0000_1000);
  endtask

  // TRACKING
  task automatic track_phase(input int region, input real truth, input real drift, input int rows, input int beats);
    pix_mode = MODE_CELLS;
    cell_pitch = truth;
    cell_drift = drift;
    pulse_select(region);
    core_idle(LEAD + 2);
    for (int i = 0; i < rows; i++) begin
      drive_row(beats, 0, 1);
      core_idle(8);
    end
    cell_drift = 0.0;
  endtask

  task automatic fill_table();
    for (int k = 0; k < 128; k++) begin
      if (!coef_known[k]) begin
        ring_write(A_COEF + k, kernel_row(k));
      end
    end
  endtask

  task automatic test_track();
    logic [63:0] rec;
    max_cycles = 96000;
    start_up();
    tstat_reader_start(150, 900);
    run_scenario("track");
    rec = recipe_word(500, 540, 1, 5, 64);
    setup_region(R0 + 1, to_fixed(517.3), rec);
    setup_region(R0 + 2, to_fixed(518.8), rec);
    setup_region(R0 + 3, to_fixed(517.2), rec);
    setup_region(R0 + 4, to_fixed(517.3), recipe_word(500, 540, 0, 5, 64));
    fill_table();
    ring_write(A_CTRL, 64'h1);
    track_phase(R0 + 1, 517.3, 0.0, 1, 1400);
    track_phase(R0 + 2, 517.3, 0.0, 1, 1400);
    track_phase(R0 + 3, 517.7, 0.0, 1, 1400);
    track_phase(R0 + 4, 517.3, 0.00025, 1, 1800);

    // Seeds 0.45 px off on either side give Newton steps with large quotients.
    setup_region(R0 + 5, to_fixed(517.75), recipe_word(500, 540, 0, 5, 64));
    setup_region(R0 + 6, to_fixed(516.85), recipe_word(500, 540, 0, 5, 64));
    for (int i = 0; i < 6; i++) begin
      ring_write(A_PITCH + R0 + 5 + (i % 2), 64'(to_fixed((i % 2 == 0) ? 517.75 - 0.02 * i : 516.85 + 0.02 * i)));
      track_phase(R0 + 5 + (i % 2), 517.3, 0.0, 1, 560);
    end

    // TRACK_EN CLEARED WHILE A STEP IS ON ITS WAY
    // CTRL is toggled at random while rows flow, until an accepted step has
    // been broadcast after its TRACK_EN was cleared.
    tstat_hold++;
    fork
      track_phase(R0 + 1, 517.3, 0.0, 1, 4000);
      begin
        for (int i = 0; i < 16 && tstat_cases[4] < 2; i++) begin
          core_wait(60 + next_random(200));
          ring_write(A_CTRL, 64'h0);
          core_wait(20 + next_random(100));
          ring_write(A_CTRL, 64'h1);
        end
      end
    join
    tstat_hold--;
    drain();
    expect_min(steps_checked, 400, "tracker steps");
    tstat_expect_cases(11'b011_1101_0011);

    // WRITES TO TSTAT CHANGE NOTHING
    tstat_reader_stop();
    tstat_check();
    tstat_write(64'h0);
    tstat_check();
    tstat_write('1);
    tstat_check();
    tstat_finish(40, 40);
  endtask

  // FLAT FIELD
  task automatic test_flat();
    int seed;
    int drift;
    max_cycles = 66000;
    start_up();
    tstat_reader_start(150, 900);
    run_scenario("flat");
    seed = to_fixed(517.3);
    setup_region(R0 + 1, seed, recipe_word(P_MIN, P_MAX, 2, 4, 64));
    fill_table();
    ring_write(A_CTRL, 64'h1);
    pix_mode = MODE_FLAT;
    pulse_select(R0 + 1);
    core_idle(LEAD + 2);
    for (int i = 0; i < 3; i++) begin
      drive_row(1300, 0, 1);
      core_idle(4);
    end
    drain();
    drift = trk_pitch - seed;
    if (drift < 0) begin
      drift = -drift;
    end
    $display("FIGURE flat_drift_px %0.4f", real'(drift) / 65536.0);
    if (drift > 65536 / 4) begin
      fail($sformatf("flat field moved the pitch from %s to %s", fixed_str(seed), fixed_str(trk_pitch)));
    end
    expect_min(steps_checked, 400, "tracker steps");
    tstat_finish(30, 30);
    tstat_expect_cases(11'b000_0000_0010);
  endtask

  // SLEW
  task automatic test_slew();
    logic [63:0] rec;
    max_cycles = 69000;
    start_up();
    tstat_reader_start(150, 900);
    run_scenario("slew");
    rec = recipe_word(P_MIN, P_MAX, 0, 5, 32);
    setup_region(R0 + 1, to_fixed(2045.0), rec);
    setup_region(R0 + 2, to_fixed(2047.9), rec);
    setup_region(R0 + 3, to_fixed(16.0), rec);
    setup_region(R0 + 4, to_fixed(19.4), rec);
    fill_table();
    ring_write(A_CTRL, 64'h1);
    track_phase(R0 + 1, 2047.6, 0.0, 1, 2200);
    track_phase(R0 + 2, 2047.9, -0.002, 1, 2200);
    track_phase(R0 + 3, 18.6, 0.0, 3, 300);
    track_phase(R0 + 4, 16.5, 0.0, 3, 300);
    drain();
    expect_min(steps_checked, 300, "tracker steps");
    tstat_finish(30, 30);
    tstat_expect_cases(11'b000_1100_0111);
  endtask

  // GAPS, ROWS AND DRAINS
  task automatic test_gaps();
    max_cycles = 43000;
    start_up();
    tstat_reader_start(150, 900);
    run_scenario("gaps");
    setup_region(R0 + 1, to_fixed(40.0), plain_recipe());
    setup_region(R0 + 2, to_fixed(63.5), plain_recipe());
    setup_region(R0 + 3, to_fixed(101.0), plain_recipe());
    setup_region(R0 + 4, to_fixed(33.25), plain_recipe());
    for (int r = 1; r <= 4; r++) begin
      load_phase(saved_pitch[r], 1'b1);
    end
    ring_write(A_CTRL, 64'h0);
    pix_mode = MODE_RANDOM;
    junk_idle = 1'b1;

    // STRAY BEATS BEFORE ANY ROW
    drive_stray(12);
    switch_region(R0 + 1, 80);

    // GAPS INSIDE ROWS
    drive_row(120, 10, 4);
    drive_row(120, 4, 40);
    core_idle(300);
    drive_row(90, 2, 120);
    drive_stray(5);
    core_idle(3);
    drive_row(16, 0, 1);
    drive_row(17, 20, 2);

    // A ROW START WITHOUT THE LAST ROW ENDING
    suppress_eol = 1'b1;
    drive_row(70, 0, 1);
    suppress_eol = 1'b0;
    drive_row(60, 0, 1);
    drive_stray(7);
    core_idle(beats_of_delay(40) + 2);

    // DELAY GROWING ROW TO ROW WITH NO GAP
    select_after(20, R0 + 2);
    drive_row(60, 0, 1);
    select_after(100, R0 + 3);
    drive_row(130, 0, 1);
    select_after(100, R0 + 4);
    drive_row(130, 0, 1);

    // DELAY FALLING WITH THE SMALLEST GAP
    core_idle(beats_of_delay(101) - beats_of_delay(33));
    select_after(40, R0 + 1);
    drive_row(140, 3, 6);
    drive_row(100, 0, 1);
    core_idle(600);
    drive_row(50, 0, 1);
    drive_row(50, 30, 3);
    core_idle(1);
    drain();
    expect_min(beats_checked, 5000, "result beats");
    tstat_finish(12, 12);
    tstat_expect_cases(11'b000_0000_1000);
  endtask

  // DIRECTED CASE RECORDS
  // The falling edge sees the outputs of the cycle being driven.
  localparam int PULSE_N = 32;
  localparam int PAIR_N = 64;

  bit record_on = 1'b0;
  int pulse_n = 0;
  int pulse_cycle [PULSE_N];
  int pulse_region [PULSE_N];
  int pulse_pitch [PULSE_N];
  int pair_rows [LANES];
  int pair_n [LANES];
  logic [1:0] pair_next [LANES][PAIR_N];
  logic [1:0] pair_prev [LANES][PAIR_N];

  always @(negedge clk) begin
    if (record_on) begin
      if (res_trk_valid === 1'b1 && pulse_n < PULSE_N) begin
        pulse_cycle[pulse_n] = cycle;
        pulse_region[pulse_n] = int'(res_trk_region);
        pulse_pitch[pulse_n] = int'(res_trk_pitch);
        pulse_n++;
      end
      for (int l = 0; l < LANES; l++) begin
        if (res_valid[l] === 1'b1) begin
          if (res_sol[l] === 1'b1) begin
            pair_rows[l]++;
          end
          if (pair_rows[l] == 1 && pair_n[l] < PAIR_N) begin
            pair_next[l][pair_n[l]] = res_next_ok[l];
            pair_prev[l][pair_n[l]] = res_prev_ok[l];
            pair_n[l]++;
          end
        end
      end
    end
  end

  task automatic record_start();
    pulse_n = 0;
    for (int l = 0; l < LANES; l++) begin
      pair_rows[l] = 0;
      pair_n[l] = 0;
    end
    record_on = 1'b1;
  endtask

  function automatic int pulse_at(input int at);
    for (int i = 0; i < pulse_n; i++) begin
      if (pulse_cycle[i] == at) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic expect_pulse(input int at, input int region, input int pitch, input string what);
    int i;
    i = pulse_at(at);
    if (i < 0) begin
      fail($sformatf("%s: no status pulse in cycle %0d", what, at));
    end else if (pulse_region[i] != region || pulse_pitch[i] != pitch) begin
      fail($sformatf("%s: status pulse in cycle %0d shows region %0d pitch %s, expected region %0d pitch %s", what, at,
                     pulse_region[i], fixed_str(pulse_pitch[i]), region, fixed_str(pitch)));
    end
  endtask

  // Flags of pair j in a gapless row of the given beats, from the reference rules.
  function automatic logic [1:0] next_flags(input int j, input int beats, input int d, input int p);
    bit inreach;
    inreach = (p >= d - REACH) && (p <= d + REACH);
    return (inreach && j + beats_of_delay(d) <= beats - 1) ? 2'b11 : 2'b00;
  endfunction

  function automatic logic [1:0] prev_flags(input int j, input int d, input int p);
    bit inreach;
    logic [1:0] flags;
    inreach = (p >= d - REACH) && (p <= d + REACH);
    for (int i = 0; i < 2; i++) begin
      flags[i] = inreach && (2 * j + i >= p + HALF);
    end
    return flags;
  endfunction

  // Every lane's first recorded row must carry the flags of pitch p throughout.
  // One message names the first lane that differs and how many do.
  task automatic expect_row_flags(input int beats, input int p, input string what);
    int bad;
    int lanes_bad;
    int first_lane;
    int first_pair;
    lanes_bad = 0;
    first_lane = -1;
    first_pair = -1;
    for (int l = 0; l < LANES; l++) begin
      bad = (pair_n[l] != beats) ? pair_n[l] : -1;
      for (int j = 0; j < pair_n[l] && bad < 0; j++) begin
        if (pair_next[l][j] != next_flags(j, beats, p, p) || pair_prev[l][j] != prev_flags(j, p, p)) begin
          bad = j;
        end
      end
      if (bad >= 0) begin
        lanes_bad++;
        if (first_lane < 0) begin
          first_lane = l;
          first_pair = bad;
        end
      end
    end
    if (first_lane < 0) begin
      return;
    end
    if (pair_n[first_lane] != beats) begin
      fail($sformatf("%s: lane %0d gave %0d pairs of the row, expected %0d (%0d lanes differ)", what, first_lane,
                     pair_n[first_lane], beats, lanes_bad));
    end else begin
      fail($sformatf("%s: lane %0d pair %0d has prev_ok %b next_ok %b, expected %b %b for pitch %0d (%0d lanes differ)",
                     what, first_lane, first_pair, pair_prev[first_lane][first_pair], pair_next[first_lane][first_pair],
                     prev_flags(first_pair, p, p), next_flags(first_pair, beats, p, p), p, lanes_bad));
    end
  endtask

  // Presents a select in the given cycle, beside whatever drives the lanes.
  task automatic select_at(input int at, input int id);
    fork
      begin
        while (cycle < at) begin
          @(negedge clk);
        end
        in_rgn_valid = 1'b1;
        in_rgn_id = id[7:0];
        @(negedge clk);
        in_rgn_valid = 1'b0;
        in_rgn_id = junk_idle ? 8'($urandom) : 8'h0;
      end
    join_none
  endtask

  // REGIONS
  // The region at 30.0 is selected 40 cycles before a row start and the one
  // at 25.0 nine cycles before it, so the second load reaches the lanes in
  // the cycle of the row start that takes the first. The first must hold for
  // the whole row, across the epoch boundary, and the second follow at the
  // next row start.
  task automatic late_select_case(input int boundary);
    string what;
    int start;
    int second;
    int i;
    what = $sformatf("late select, epoch boundary at row start + %0d", boundary);
    switch_region(R0 + 10, 40);
    drain();

    start = cycle + 48;
    while ((start + boundary - e0) % EPOCH != 0) begin
      start++;
    end
    select_at(start - 40, R0 + 11);
    select_at(start - 9, R0 + 12);
    core_idle(start - cycle - 1);
    record_start();
    drive_row(60, 0, 1);
    if (sample_row_start != start || sample_select[1] != start - 40 || sample_select[0] != start - 9) begin
      fail($sformatf("%s: row start in cycle %0d and selects in %0d and %0d, expected %0d, %0d and %0d", what,
                     sample_row_start, sample_select[1], sample_select[0], start, start - 40, start - 9));
    end
    core_idle(4);
    second = cycle + 1;
    drive_row(40, 0, 1);
    drain();
    record_on = 1'b0;

    expect_pulse(start + K_TRK, R0 + 11, to_fixed(30.0), what);
    if (pulse_at(start + boundary + K_TRK) < 0) begin
      fail($sformatf("%s: no epoch pulse in cycle %0d", what, start + boundary + K_TRK));
    end
    for (i = 0; i < pulse_n && pulse_cycle[i] < second + K_TRK; i++) begin
      if (pulse_region[i] != R0 + 11 || pulse_pitch[i] != to_fixed(30.0)) begin
        fail($sformatf("%s: status pulse in cycle %0d (row start + %0d) shows region %0d pitch %s inside the row of region %0d",
                       what, pulse_cycle[i], pulse_cycle[i] - start, pulse_region[i], fixed_str(pulse_pitch[i]), R0 + 11));
        break;
      end
    end
    expect_pulse(second + K_TRK, R0 + 12, to_fixed(25.0), what);
    expect_row_flags(60, 30, what);
  endtask

  // A third select two cycles or less before the row start is newer than the
  // one sent again there, so it must take effect at the next row start.
  task automatic late_select_newer_case(input int lead);
    string what;
    int start;
    int second;
    what = $sformatf("late select with a newer select at row start - %0d", lead);
    switch_region(R0 + 10, 40);
    drain();

    start = cycle + 48;
    select_at(start - 40, R0 + 11);
    select_at(start - 9, R0 + 12);
    select_at(start - lead, R0 + 13);
    core_idle(start - cycle - 1);
    record_start();
    drive_row(60, 0, 1);
    if (sample_row_start != start) begin
      fail($sformatf("%s: row start in cycle %0d, expected %0d", what, sample_row_start, start));
    end
    core_idle(4);
    second = cycle + 1;
    drive_row(40, 0, 1);
    drain();
    record_on = 1'b0;

    expect_pulse(start + K_TRK, R0 + 11, to_fixed(30.0), what);
    expect_pulse(second + K_TRK, R0 + 13, to_fixed(28.0), what);
    expect_row_flags(60, 30, what);
  endtask

  // The first region's saved pitch lies above its recipe, so it loads
  // clamped. The select sent again at the row start writes nothing back, so
  // the saved pitch must still read unclamped after the next row start.
  task automatic late_select_clamped_case();
    string what;
    int start;
    what = "late select after a clamped region";
    switch_region(R0 + 10, 40);
    drain();

    start = cycle + 48;
    select_at(start - 40, R0 + 14);
    select_at(start - 9, R0 + 12);
    core_idle(start - cycle - 1);
    record_start();
    drive_row(40, 0, 1);
    core_idle(4);
    drive_row(40, 0, 1);
    drain();
    record_on = 1'b0;

    expect_pulse(start + K_TRK, R0 + 14, to_fixed(28.0), what);
    if (trk_region != R0 + 12) begin
      fail($sformatf("%s: region %0d active after the next row start, expected %0d", what, trk_region, R0 + 12));
    end
    expect_saved(R0 + 14, to_fixed(30.0), what);
  endtask

  // STATUS[10]. A region load at a row start in E to E + 5 leaves the dump
  // of E an old generation, which sets the sticky bit, and only a STATUS
  // write clears it: two later dumps of the active generation must leave it
  // set. A row start at E - 1 or E + 20 leaves every dump of the active
  // generation, and the bit clear.
  task automatic old_generation_case(input int offset, input int region);
    string what;
    logic [63:0] sticky;
    what = $sformatf("STATUS[10] after a region load at epoch boundary + %0d", offset);
    sticky = (offset < ACCEPT_CYCLE - 1) ? 64'h400 : 64'h0;
    ring_write(A_STATUS, 64'h0);
    expect_status(64'h0, 64'h400);
    pulse_select(region);
    core_idle(LEAD);
    core_align(offset);
    drive_row(24, 0, 1);
    if (sample_row_start < 0 || ((sample_row_start - e0) % EPOCH + EPOCH) % EPOCH != offset) begin
      fail($sformatf("%s: row start in cycle %0d, %0d cycles after the epoch boundary", what, sample_row_start,
                     ((sample_row_start - e0) % EPOCH + EPOCH) % EPOCH));
    end
    core_idle(EPOCH);
    if (trk_region != region) begin
      fail($sformatf("%s: region %0d active, expected %0d", what, trk_region, region));
    end
    expect_status(sticky, 64'h400);
    core_idle(2 * EPOCH);
    expect_status(sticky, 64'h400);
    ring_write(A_STATUS, 64'h0);
    expect_status(64'h0, 64'h400);
  endtask

  task automatic test_regions();
    logic [63:0] rec;
    int region;
    max_cycles = 76000;
    start_up();
    tstat_reader_start(150, 900);
    run_scenario("regions");
    rec = recipe_word(16, 40, 1, 5, 16);
    setup_region(R0 + 2, to_fixed(20.3), rec);
    setup_region(R0 + 3, to_fixed(24.7), rec);
    setup_region(R0 + 4, to_fixed(24.3), rec);
    setup_region(R0 + 5, to_fixed(30.0), rec);
    setup_region(R0 + 6, to_fixed(22.0), rec);
    setup_region(R0 + 7, to_fixed(18.0), rec);
    setup_region(R0 + 8, to_fixed(17.0), rec);
    setup_region(R0 + 9, to_fixed(16.0), rec);
    for (int k = 0; k < 128; k += 2) begin
      ring_write(A_COEF + k, kernel_row(k));
    end
    pix_mode = MODE_CELLS;
    cell_pitch = 24.3;

    // SWITCHES AT EVERY OFFSET FROM AN EPOCH BOUNDARY
    ring_write(A_CTRL, 64'h0);
    for (int o = 0; o < EPOCH; o++) begin
      if (o == EPOCH / 2) begin
        ring_write(A_CTRL, 64'h1);
      end
      region = (o % 3 == 0) ? R0 + 2 : (o % 3 == 1) ? R0 + 3 : R0 + 6;
      pulse_select(region);
      core_idle(LEAD);
      core_align(o);
      drive_row(24, 0, 1);
    end
    core_idle(40);

    // SEVERAL SELECTS IN ONE ROW, AND A SELECT OF THE ACTIVE REGION
    ring_write(A_CTRL, 64'h0);
    switch_region(R0 + 5, 40);
    select_after(3, R0 + 2);
    select_after(20, R0 + 7);
    drive_row(60, 0, 1);
    drive_row(40, 0, 1);
    switch_region(R0 + 7, 40);
    core_idle(40);

    // A SELECT WAITS FOR ITS ROW START
    pulse_select(R0 + 4);
    ring_expect(A_STATUS, 64'h100 | 64'(trk_region), 64'h1ff);
    drive_row(40, 0, 1);
    core_idle(40);
    ring_expect(A_STATUS, 64'(R0 + 4), 64'h1ff);
    ring_expect(A_TRACK, {32'h0, 2'b00, 2'(trk_gen), 28'(trk_pitch)}, 64'hffff_ffff);

    // RING WRITE TO THE ACTIVE SAVED PITCH, READ BACK AFTER A SWITCH
    switch_region(R0 + 5, 40);
    core_idle(40);
    ring_write(A_PITCH + R0 + 5, 64'(to_fixed(31.25)));
    core_idle(LEAD + 4);
    drive_row(50, 0, 1);
    core_idle(30);
    if (trk_pitch != to_fixed(31.25)) begin
      fail($sformatf("ring write to the active saved pitch not loaded, pitch %s", fixed_str(trk_pitch)));
    end
    switch_region(R0 + 6, 40);
    core_idle(40);
    ring_expect(A_PITCH + R0 + 5, 64'(to_fixed(31.25)), '1);

    // A SELECT RESENT AT A ROW START
    rec = recipe_word(16, 2048, 0, 0, 0);
    setup_region(R0 + 10, to_fixed(20.0), rec);
    setup_region(R0 + 11, to_fixed(30.0), rec);
    setup_region(R0 + 12, to_fixed(25.0), rec);
    late_select_case(25);
    late_select_case(9);
    late_select_case(12);
    setup_region(R0 + 13, to_fixed(28.0), rec);
    for (int lead = 0; lead <= 2; lead++) begin
      late_select_newer_case(lead);
    end
    setup_region(R0 + 14, to_fixed(30.0), recipe_word(16, 28, 0, 0, 0));
    late_select_clamped_case();

    // THREE REGION LOADS IN ONE EPOCH
    ring_write(A_CTRL, 64'h1);
    pulse_select(R0 + 9);
    core_idle(LEAD);
    core_align(2);
    select_after(1, R0 + 8);
    drive_row(18, 0, 1);
    select_after(1, R0 + 7);
    drive_row(18, 0, 1);
    drive_row(18, 0, 1);
    drive_row(40, 0, 1);
    core_idle(80);

    // A FALSE PEAK WRITTEN OVER THE RING
    switch_region(R0 + 4, 200);
    drive_row(200, 0, 1);
    core_idle(20);
    ring_write(A_PITCH + R0 + 4, 64'(to_fixed(25.8)));
    core_idle(LEAD + 4);
    for (int i = 0; i < 4; i++) begin
      drive_row(200, 0, 1);
    end
    core_idle(1);
    drain();

    // THE OLD GENERATION FLAG
    old_generation_case(0, R0 + 2);
    old_generation_case(3, R0 + 3);
    old_generation_case(5, R0 + 2);
    old_generation_case(EPOCH - 1, R0 + 3);
    old_generation_case(20, R0 + 2);
    ring_write(A_CTRL, 64'h0);
    expect_min(region_loads, 70, "region loads");
    tstat_finish(20, 20);
    tstat_expect_cases(11'b010_1110_0011);
  endtask

  // RING
  task automatic ring_drop_case(input logic [15:0] words [8], input int n, input string what);
    int status;
    logic [63:0] data;
    ring_drive(words, n, 1'b0);
    ring_idle(40);
    ring_request(KIND_READ, 0, A_RECIPE + 9, '0, status, data);
    if (status != ST_DROP) begin
      fail($sformatf("%s: next response status %0d, expected 3", what, status));
    end
    if (data != recipe[9]) begin
      fail($sformatf("%s: read after the drop gave %h, expected %h", what, data, recipe[9]));
    end
    ring_request(KIND_READ, 0, A_RECIPE + 9, '0, status, data);
    if (status != ST_DONE) begin
      fail($sformatf("%s: second response status %0d, expected 0", what, status));
    end
  endtask

  task automatic ring_forward_case(input int hop, input int kind, input int n);
    logic [15:0] words [8];
    for (int i = 0; i < 8; i++) begin
      words[i] = 16'($urandom);
    end
    words[0] = header(hop, kind, (kind == KIND_RESP) ? int'($urandom % 4) : 0);
    if (kind != KIND_RESP) begin
      words[1] = A_RECIPE + 10;
    end
    ring_drive(words, n, 1'b1);
    ring_idle(30);
  endtask

  // A ring access started delay ring cycles before a region select, for collisions with the tracker.
  task automatic ring_collide(input int region, input int delay, input int kind, input int addr, input logic [63:0] data);
    logic [63:0] got;
    logic [63:0] expected;
    logic [63:0] mask;
    int status;
    ring_model(addr, expected, mask);
    fork
      begin
        if (kind == KIND_WRITE) begin
          ring_write(addr, data);
        end else begin
          ring_request(KIND_READ, 0, addr, '0, status, got);
          if (status != ST_DONE || (got & mask) != (expected & mask)) begin
            fail($sformatf("ring read of %h against the tracker: status %0d data %h, expected %h", addr, status, got, expected));
          end
        end
      end
      begin
        core_idle(delay);
        switch_region(region, 40);
      end
    join
    core_idle(30);
  endtask

  // STATUS as the bench sees it, with the sticky bits under mask given.
  task automatic expect_status(input logic [63:0] sticky, input logic [63:0] sticky_mask);
    logic [63:0] expected;
    expected = sticky | 64'(trk_region) | (select_pending ? 64'h100 : 64'h0);
    ring_expect(A_STATUS, expected, ~(64'h600 & ~sticky_mask));
  endtask

  // PAR_FLIP is set and cleared while only one lane carries beats, so only its dump reports the error.
  task automatic parity_one_lane(input int lane);
    fork
      drive_row_solo(lane, 200, 700);
      begin
        core_wait(20);
        ring_write(A_CTRL, 64'h2);
        ring_write(A_CTRL, 64'h0);
      end
    join
    core_idle(1);
    drain();
    expect_status(64'h200, 64'h200);
    ring_write(A_STATUS, 64'h0);
    expect_status(64'h0, 64'h600);
  endtask

  // PARITY ERRORS AGAINST THE TRACKER
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  // Writes CTRL so that the window of its access starts offset cycles after
  // an epoch boundary, which it returns. The frame starts at the next falling
  // ring_clk edge, and its window follows from the edges of both clocks as
  // the access window process finds it: the station starts the request 7.5
  // ring periods later, and the window starts two cycles after the first clk
  // edge past that. Both clocks are periodic, so one clk edge is the
  // reference for all later ones.
  task automatic ctrl_write_at(input logic [63:0] value, input int offset, output int boundary);
    longint half_ring;
    longint half_clk;
    longint edge_ps;
    longint start;
    int edge_cycle;
    int access;
    int guard;
    half_ring = longint'($rtoi(ring_period_ns * 500.0 + 0.5));
    half_clk = longint'($rtoi(period_ns * 500.0 + 0.5));
    @(negedge clk);
    edge_ps = now_ps() - half_clk;
    edge_cycle = cycle;
    guard = 0;
    do begin
      @(negedge ring_clk);
      start = now_ps() + 17 * half_ring;
      access = edge_cycle + int'((start - edge_ps) / (2 * half_clk)) + 3;
      guard++;
    end while (((access - e0) % EPOCH + EPOCH) % EPOCH != offset && guard < 400);
    if (((access - e0) % EPOCH + EPOCH) % EPOCH != offset) begin
      fail($sformatf("no ring_clk edge places a CTRL write at E + %0d", offset));
    end
    boundary = access - offset;
    ring_write(A_CTRL, value);
    if (request_access != access) begin
      fail($sformatf("bench placed the CTRL write's access window at cycle %0d, not %0d (E + %0d)", request_access, access, offset));
    end
  endtask

  // A judged TSTAT read that must be exact. Its counts stay in tstat_last.
  // A read whose access meets a count's increment is judged in its window
  // and read again 23 cycles later, since the phase of the access against
  // the epoch depends on both clocks' periods.
  task automatic tstat_exact_read(input string what);
    int exact;
    for (int attempt = 0; attempt < 4; attempt++) begin
      exact = tstat_exact;
      tstat_check();
      if (tstat_exact == exact + 1) begin
        return;
      end
      core_idle(23);
    end
    fail($sformatf("TSTAT read %s is not exact in four reads", what));
  endtask

  // Between two reads the counts must have moved by the dumps that the bench
  // judged: every dump with TRACK_EN 1, less those with a parity error while
  // PERR_USE was 0, and every step of those that count.
  task automatic perr_counts(input string what, input int accepts, input int updates, input int from, input int spread);
    int got_accepts;
    int got_updates;
    int want_accepts;
    int want_updates;
    tally_sum(from, request_access);
    got_accepts = (tstat_last[KIND_ACCEPTS] - accepts) & 16'hffff;
    got_updates = (tstat_last[KIND_UPDATES] - updates) & 16'hffff;
    want_accepts = en_dumps - perr_dumps + perr_taken;
    want_updates = clean_steps + perr_steps_taken;
    if (got_accepts < want_accepts || got_accepts > want_accepts + spread) begin
      fail($sformatf("%s: ACCEPTS rose by %0d, expected %0d (%0d dumps, %0d with a parity error, %0d of them with PERR_USE 1)",
                     what, got_accepts, want_accepts, en_dumps, perr_dumps, perr_taken));
    end
    if (got_updates < want_updates || got_updates > want_updates + spread) begin
      fail($sformatf("%s: UPDATES rose by %0d, expected %0d (%0d steps without a parity error, %0d with one and PERR_USE 1)",
                     what, got_updates, want_updates, clean_steps, perr_steps_taken));
    end
    if (verbose) begin
      $display("parity case %s: ACCEPTS +%0d, UPDATES +%0d, %0d dumps, %0d with an error, lanes %b", what, got_accepts,
               got_updates, en_dumps, perr_dumps, perr_lanes[3:0]);
    end
  endtask

  // A parity error in one lane (lane < LANES) or in all four, with tracking
  // on in a region whose every dump with products gives a step.
  task automatic perr_case(input int lane, input bit perr_use);
    logic [63:0] ctrl;
    int accepts;
    int updates;
    int from;
    int mask;
    string what;
    what = $sformatf("parity error in %s, PERR_USE %0d", (lane < LANES) ? $sformatf("lane %0d", lane) : "all lanes", perr_use);
    ctrl = perr_use ? 64'h5 : 64'h1;
    ring_write(A_CTRL, ctrl);
    core_idle(EPOCH);
    tstat_exact_read({"before the ", what});
    accepts = tstat_last[KIND_ACCEPTS];
    updates = tstat_last[KIND_UPDATES];
    from = request_access;
    if (lane < LANES) begin
      mask = 1 << lane;
      fork
        drive_row_solo(lane, 200, 700);
        begin
          core_wait(20);
          ring_write(A_CTRL, ctrl | 64'h2);
          ring_write(A_CTRL, ctrl);
        end
      join
    end else begin
      mask = (1 << LANES) - 1;
      ring_write(A_CTRL, ctrl | 64'h2);
      drive_row(120, 0, 1);
      ring_write(A_CTRL, ctrl);
    end
    core_idle(1);
    drain();
    core_idle(2 * EPOCH);
    tstat_exact_read({"after the ", what});
    perr_counts(what, accepts, updates, from, 0);
    if (perr_dumps == 0 || perr_steps == 0) begin
      fail($sformatf("%s: %0d dumps with the error, %0d of them with a step", what, perr_dumps, perr_steps));
    end
    if (perr_lanes != mask) begin
      fail($sformatf("%s: lanes %b reported it, expected %b", what, perr_lanes[3:0], mask[3:0]));
    end
    if (perr_unsure != 0 || perr_taken != (perr_use ? perr_dumps : 0)) begin
      fail($sformatf("%s: %0d dumps unsure, %0d of %0d taken", what, perr_unsure, perr_taken, perr_dumps));
    end
    expect_status(64'h200, 64'h200);
    ring_write(A_STATUS, 64'h0);
  endtask

  // With PAR_FLIP held, every dump carries an error in every lane, and
  // PERR_USE is written with its window at E + offset. From E + 5 the write
  // is done by E + 6, so the dump of E takes the new value. From E + 7 it
  // keeps the old one. From E + 6 the synchronizer decides.
  task automatic perr_use_write(input bit perr_use, input int offset);
    int accepts;
    int updates;
    int from;
    int boundary;
    int slot;
    int want;
    string what;
    what = $sformatf("PERR_USE written %0d with its access from E + %0d", perr_use, offset);
    tstat_exact_read({"before ", what});
    accepts = tstat_last[KIND_ACCEPTS];
    updates = tstat_last[KIND_UPDATES];
    from = request_access;
    ctrl_write_at(perr_use ? 64'h7 : 64'h3, offset, boundary);
    while (cycle <= boundary + UPDATE_SHOWN) begin
      @(negedge clk);
    end
    slot = ((boundary - e0) / EPOCH) % 8;
    want = (offset <= 5) ? int'(perr_use) : (offset >= 7) ? 1 - int'(perr_use) : 2;
    if (dump_boundary[slot] != boundary || dump_errors[slot] != 1 || dump_accept[slot] != want) begin
      fail($sformatf("%s: dump of %0d judged %0d with parity error %0d, expected %0d with an error", what, boundary,
                     dump_accept[slot], dump_errors[slot], want));
    end
    if (offset == 6) begin
      tstat_check();
    end else begin
      tstat_exact_read({"after ", what});
    end
    perr_counts(what, accepts, updates, from, (offset == 6) ? 1 : 0);
    if (perr_dumps != en_dumps || perr_dumps < 2) begin
      fail($sformatf("%s: %0d of %0d dumps had a parity error", what, perr_dumps, en_dumps));
    end
  endtask

  task automatic perr_cases();
    bit rows_done;
    setup_region(6, to_fixed(40.0), pinned_recipe(40));
    switch_region(6, 60);
    core_idle(1);
    drain();

    // ONE LANE AND ALL LANES
    for (int l = 0; l < LANES; l++) begin
      perr_case(l, 1'b0);
    end
    perr_case(2, 1'b1);
    perr_case(LANES, 1'b0);
    perr_case(LANES, 1'b1);

    // PERR_USE WRITTEN AGAINST THE DUMP
    ring_write(A_CTRL, 64'h3);
    rows_done = 1'b0;
    fork
      begin
        while (!rows_done) begin
          drive_row(200, 0, 1);
        end
      end
      begin
        core_wait(2 * EPOCH);
        perr_use_write(1'b1, 5);
        perr_use_write(1'b0, 7);
        perr_use_write(1'b1, 7);
        perr_use_write(1'b0, 5);
        perr_use_write(1'b1, 6);
        rows_done = 1'b1;
      end
    join
    ring_write(A_CTRL, 64'h0);
    core_idle(1);
    drain();
    ring_write(A_STATUS, 64'h0);
    ring_expect(A_CTRL, 64'h0, '1);
  endtask

  // SAVED PITCH WRITTEN OVER THE RING AGAINST THE WRITE BACK
  // Region 0 is made active with its saved and tracked pitch both at pitch.
  task automatic region_zero_at(input int pitch);
    ring_write(A_PITCH + 0, 64'(pitch));
    if (trk_region != 0) begin
      pulse_select(0);
    end
    core_idle(LEAD + 4);
    drive_row(40, 0, 1);
    drain();
    if (trk_region != 0 || trk_pitch != pitch) begin
      fail($sformatf("region 0 at %s expected before a write back case, found region %0d at %s", fixed_str(pitch),
                     trk_region, fixed_str(trk_pitch)));
    end
  endtask

  task automatic expect_saved(input int region, input int pitch, input string what);
    logic [63:0] data;
    ring_read(A_PITCH + region, data);
    if (data != 64'(pitch)) begin
      fail($sformatf("%s: saved pitch of region %0d reads %s, expected %s", what, region, fixed_str(int'(data[27:0])),
                     fixed_str(pitch)));
    end
    if (!saved_known[region] || saved_pitch[region] != pitch) begin
      fail($sformatf("%s: bench copy of the saved pitch of region %0d is %s (known %0b), expected %s", what, region,
                     fixed_str(saved_pitch[region]), saved_known[region], fixed_str(pitch)));
    end
  endtask

  task automatic write_back_cases();
    int start;
    int second;
    int p25;
    int p30;
    int p33;
    string what;
    p30 = to_fixed(30.0);
    p33 = to_fixed(33.0);
    p25 = to_fixed(25.0);
    ring_write(A_RECIPE + 0, recipe_word(16, 2048, 0, 0, 0));
    ring_write(A_PITCH + 2, 64'(p25));

    // SELECT OF ANOTHER REGION AFTER THE WRITE
    what = "write back after a ring write, select of region 2";
    region_zero_at(p30);
    ring_write(A_PITCH + 0, 64'(p33));
    core_idle(10);
    pulse_select(2);
    core_idle(LEAD + 2);
    drive_row(40, 0, 1);
    drain();
    if (trk_region != 2) begin
      fail($sformatf("%s: region %0d active after the row start, expected 2", what, trk_region));
    end
    expect_saved(0, p33, what);

    // SELECT OF THE ACTIVE REGION AFTER THE WRITE
    what = "write back after a ring write, select of region 0 itself";
    region_zero_at(p30);
    ring_write(A_PITCH + 0, 64'(p33));
    core_idle(10);
    pulse_select(0);
    core_idle(LEAD + 2);
    start = cycle + 1;
    record_start();
    drive_row(40, 0, 1);
    drain();
    record_on = 1'b0;
    expect_pulse(start + K_TRK, 0, p33, what);
    expect_saved(0, p33, what);

    // WRITE WHILE A SELECT WAITS, THEN ANOTHER SELECT
    what = "write back after a ring write stored while a select waits";
    region_zero_at(p30);
    pulse_select(2);
    core_idle(10);
    ring_write(A_PITCH + 0, 64'(p33));
    expect_status(64'h0, 64'h0);
    pulse_select(3);
    core_idle(LEAD + 2);
    drive_row(40, 0, 1);
    drain();
    if (trk_region != 3) begin
      fail($sformatf("%s: region %0d active after the row start, expected 3", what, trk_region));
    end
    expect_saved(0, p33, what);

    // SELECT IN THE CYCLE OF THE ROW START THAT LOADS THE WRITE
    what = "write back of a select presented with the row start that loads the ring write";
    region_zero_at(p30);
    ring_write(A_PITCH + 0, 64'(p33));
    core_idle(LEAD + 4);
    start = cycle + 1;
    select_at(start, 2);
    record_start();
    drive_row(40, 0, 1);
    if (sample_row_start != start || sample_select[0] != start) begin
      fail($sformatf("%s: row start in cycle %0d and select in %0d, expected both in %0d", what, sample_row_start,
                     sample_select[0], start));
    end
    core_idle(LEAD + 4);
    second = cycle + 1;
    drive_row(40, 0, 1);
    drain();
    record_on = 1'b0;
    expect_pulse(start + K_TRK, 0, p33, what);
    expect_pulse(second + K_TRK, 2, p25, what);
    expect_saved(0, p33, what);
  endtask

  // Starts a ring write of a saved pitch at the next ring edge and presents a
  // select of region id so that the write's access falls k cycles after it.
  task automatic pitch_write_after_select(input int addr, input logic [63:0] value, input int id, input int k,
                                          input string what);
    longint half_ring;
    longint half_clk;
    longint edge_ps;
    longint start;
    int access;
    half_ring = longint'($rtoi(ring_period_ns * 500.0 + 0.5));
    half_clk = longint'($rtoi(period_ns * 500.0 + 0.5));
    @(negedge clk);
    edge_ps = now_ps() - half_clk;
    access = cycle;
    @(negedge ring_clk);
    start = now_ps() + 17 * half_ring;
    access = access + int'((start - edge_ps) / (2 * half_clk)) + 3;
    select_at(access - k, id);
    ring_write(addr, value);
    if (request_access != access || sample_select[0] != access - k) begin
      fail($sformatf("%s: write access window at cycle %0d and select in %0d, expected %0d and %0d", what,
                     request_access, sample_select[0], access, access - k));
    end
  endtask

  // RING WRITES WHILE A SELECT IS IN FLIGHT
  // A write to the selected region's saved pitch lands from 3 to 10 cycles
  // after the select, between its pitch read and its arrival at the lanes,
  // so the load keeps the old pitch and no later write back may undo the
  // write. A write to another region in the same cycles must leave the write
  // back alone: the selected region's saved pitch lies above its recipe, so
  // the write back of the clamped pitch shows.
  task automatic in_flight_write_cases();
    int p20;
    int p22;
    int p40;
    int p50;
    logic [63:0] rec;
    string what;
    p20 = to_fixed(20.0);
    p22 = to_fixed(22.0);
    p40 = to_fixed(40.0);
    p50 = to_fixed(50.0);
    rec = recipe_word(16, 40, 0, 0, 0);
    ring_write(A_CTRL, 64'h0);
    setup_region(5, p20, rec);
    setup_region(6, to_fixed(24.0), rec);
    setup_region(7, to_fixed(26.0), rec);
    switch_region(7, 20);
    drain();
    for (int k = 3; k <= 10; k++) begin
      what = $sformatf("write of the selected region's saved pitch %0d cycles after its select", k);
      ring_write(A_PITCH + 5, 64'(p20));
      pitch_write_after_select(A_PITCH + 5, 64'(p22), 5, k, what);
      core_idle(LEAD + 2);
      drive_row(20, 0, 1);
      drain();
      if (trk_region != 5 || trk_pitch != p20) begin
        fail($sformatf("%s: region %0d at %s active, expected region 5 at %s", what, trk_region, fixed_str(trk_pitch),
                       fixed_str(p20)));
      end
      switch_region(7, 20);
      drain();
      expect_saved(5, p22, what);

      what = $sformatf("write of another saved pitch %0d cycles after a select", k);
      ring_write(A_PITCH + 5, 64'(p50));
      pitch_write_after_select(A_PITCH + 6, 64'(to_fixed(24.0 + k)), 5, k, what);
      core_idle(LEAD + 2);
      drive_row(20, 0, 1);
      drain();
      if (trk_region != 5 || trk_pitch != p40) begin
        fail($sformatf("%s: region %0d at %s active, expected region 5 at %s", what, trk_region, fixed_str(trk_pitch),
                       fixed_str(p40)));
      end
      switch_region(7, 20);
      drain();
      expect_saved(5, p40, what);
    end
  endtask

  task automatic test_ring();
    logic [63:0] data;
    logic [63:0] value;
    logic [15:0] words [8];
    int status;
    int bad [9];
    int s1;
    int s2;
    logic [63:0] d1;
    logic [63:0] d2;
    max_cycles = 100000;
    start_up();
    ring_junk = 1'b1;
    junk_idle = 1'b1;

    // RESET VALUES
    ring_expect(A_CTRL, 64'h0, '1);
    expect_status(64'h0, 64'h600);
    ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
    tstat_check();

    // EVERY MEMORY AT ITS ENDS
    foreach (bad[i]) begin
      bad[i] = 0;
    end
    bad[1] = 9;
    bad[2] = 10;
    bad[3] = 255;
    for (int i = 0; i < 4; i++) begin
      ring_write(A_RECIPE + bad[i], {22'h0, 42'({$urandom, $urandom})});
      ring_write(A_PITCH + bad[i], {$urandom, $urandom});
    end
    ring_write(A_COEF + 0, {$urandom, $urandom});
    ring_write(A_COEF + 127, {$urandom, $urandom});
    for (int i = 0; i < 4; i++) begin
      ring_expect(A_RECIPE + bad[i], recipe[bad[i]], '1);
      ring_expect(A_PITCH + bad[i], 64'(saved_pitch[bad[i]]), '1);
    end
    value = {$urandom, $urandom};
    ring_write(A_COEF + 5, value);
    ring_expect(A_COEF + 5, value, '1);
    ring_expect(A_COEF + 0, 64'(coef_new[0]), (64'd1 << COEF_BITS) - 64'd1);
    ring_expect(A_COEF + 127, 64'(coef_new[127]), (64'd1 << COEF_BITS) - 64'd1);

    // CONTROL AND STATUS REGISTERS
    ring_write(A_CTRL, 64'hffff_ffff_ffff_fffc);
    ring_expect(A_CTRL, 64'h4, '1);
    ring_write(A_CTRL, 64'h2);
    ring_expect(A_CTRL, 64'h2, '1);
    ring_write(A_CTRL, 64'h6);
    ring_expect(A_CTRL, 64'h6, '1);
    ring_write(A_CTRL, 64'h0);
    ring_write(A_TRACK, {$urandom, $urandom});
    ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
    tstat_write('1);
    tstat_check();
    tstat_write(64'h0001_0001);
    tstat_check();
    expect_status(64'h0, 64'h600);
    ring_write(A_STATUS, '1);
    expect_status(64'h0, 64'h600);

    // ADDRESS ERRORS
    bad[0] = 32'h0280;
    bad[1] = 32'h02ff;
    bad[2] = 32'h0304;
    bad[3] = 32'h03ff;
    bad[4] = 32'h0400;
    bad[5] = 32'h0500;
    bad[6] = 32'h1000;
    bad[7] = 32'h8000;
    bad[8] = 32'hffff;
    for (int i = 0; i < 9; i++) begin
      ring_request(KIND_WRITE, 0, bad[i], '1, status, data);
      if (status != ST_ADDR) begin
        fail($sformatf("write to %h answered with status %0d, expected the address error", bad[i], status));
      end
      ring_request(KIND_READ, 0, bad[i], '0, status, data);
      if (status != ST_ADDR) begin
        fail($sformatf("read of %h answered with status %0d, expected the address error", bad[i], status));
      end
    end
    ring_expect(A_RECIPE + 0, recipe[0], '1);
    ring_expect(A_COEF + 0, 64'(coef_new[0]), (64'd1 << COEF_BITS) - 64'd1);
    ring_expect(A_COEF + 127, 64'(coef_new[127]), (64'd1 << COEF_BITS) - 64'd1);
    ring_expect(A_CTRL, 64'h0, '1);
    expect_status(64'h0, 64'h600);

    // DROPPED FRAMES
    for (int i = 0; i < 8; i++) begin
      words[i] = 16'($urandom);
    end
    words[0] = header(0, KIND_RESERVED, 0);
    ring_drop_case(words, 2, "reserved kind");
    words[0] = header(0, KIND_WRITE, 0);
    words[1] = A_RECIPE + 9;
    ring_drop_case(words, 4, "short write");
    ring_drop_case(words, 7, "long write");
    words[0] = header(0, KIND_READ, 0);
    ring_drop_case(words, 3, "long read");
    ring_drop_case(words, 1, "read without address");
    ring_expect(A_RECIPE + 9, recipe[9], '1);

    // A REQUEST WHILE THE STATION IS BUSY
    words[0] = header(0, KIND_READ, 0);
    words[1] = A_RECIPE + 10;
    fork
      begin
        ring_request(KIND_READ, 0, A_RECIPE + 9, '0, s1, d1);
      end
      begin
        repeat (3) begin
          @(negedge ring_clk);
        end
        ring_drive(words, 2, 1'b0);
      end
    join
    ring_idle(40);
    ring_request(KIND_READ, 0, A_RECIPE + 9, '0, s2, d2);
    if (d1 != recipe[9] || d2 != recipe[9]) begin
      fail($sformatf("reads around a busy drop gave %h and %h, expected %h", d1, d2, recipe[9]));
    end
    if (!((s1 == ST_DROP && s2 == ST_DONE) || (s1 == ST_DONE && s2 == ST_DROP))) begin
      fail($sformatf("a request dropped while busy gave statuses %0d then %0d, expected one 3", s1, s2));
    end

    // FORWARDING
    for (int hop = 1; hop < 16; hop++) begin
      ring_forward_case(hop, KIND_READ, 2);
      ring_forward_case(hop, KIND_WRITE, 6);
    end
    ring_forward_case(0, KIND_RESP, 1);
    ring_forward_case(5, KIND_RESP, 5);
    ring_forward_case(15, KIND_RESP, 3);
    ring_expect(A_RECIPE + 10, recipe[10], '1);

    // PARITY ERRORS
    setup_region(1, to_fixed(40.0), plain_recipe());
    load_phase(to_fixed(40.0), 1'b1);
    switch_region(1, 100);
    ring_write(A_CTRL, 64'h2);
    core_idle(20);
    drive_row(160, 0, 1);
    drive_row(90, 5, 3);
    drain();
    ring_write(A_CTRL, 64'h0);
    expect_status(64'h200, 64'h200);
    ring_write(A_STATUS, 64'h0);
    expect_status(64'h0, 64'h600);
    drive_row(100, 0, 1);
    drain();
    expect_status(64'h0, 64'h200);
    expect_min(perr_seen, 100, "parity errors");

    // A PARITY ERROR IN ONE LANE ALONE
    for (int l = 0; l < LANES; l++) begin
      parity_one_lane(l);
    end

    // PARITY ERRORS WITH TRACKING ON
    perr_cases();

    // RING AGAINST THE TRACKER
    setup_region(2, to_fixed(23.5), plain_recipe());
    setup_region(3, to_fixed(27.0), plain_recipe());
    load_phase(to_fixed(23.5), 1'b1);
    load_phase(to_fixed(27.0), 1'b1);
    for (int d = 56; d < 80; d += 3) begin
      ring_collide((d % 2 == 0) ? 2 : 3, d - 40, KIND_READ, A_RECIPE + 10, '0);
      ring_collide((d % 2 == 0) ? 3 : 2, d - 39, KIND_READ, A_PITCH + 10, '0);
      ring_collide((d % 2 == 0) ? 2 : 3, d + 2, KIND_WRITE, A_RECIPE + 4 + (d % 2), plain_recipe());
      ring_collide((d % 2 == 0) ? 3 : 2, d + 1, KIND_WRITE, A_PITCH + 4 + (d % 2), 64'(to_fixed(30.0)));
    end

    // COEFFICIENT WRITE AGAINST THE READ OF THE SAME ROW
    for (int d = 50; d < 80; d += 2) begin
      ring_collide((d % 4 == 0) ? 2 : 3, d, KIND_WRITE, A_COEF + ((d % 4 == 0) ? 64 : 0), random_row());
    end
    switch_region(2, 40);
    switch_region(3, 40);
    core_idle(1);
    drain();

    // WRITE BACK AGAINST RING WRITES
    write_back_cases();
    in_flight_write_cases();
    tstat_finish(4, 4);
    tstat_expect_cases(13'b1_1000_0000_0000);
  endtask

  // RESETS
  int sweep_addr = 0;

  // The core reset, the ring reset or both start offset ring cycles and delay
  // core cycles after the sweep point begins, and the request lead ring cycles
  // after it.
  task automatic sweep_point(input bit core_side, input bit ring_side, input int kind, input int lead, input int offset,
                             input int delay);
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] got;
    int addr;
    int status;
    int cut_status;
    bit inside_core;
    string what;
    sweep_addr = (sweep_addr + 1) % 64;
    addr = A_PITCH + 128 + sweep_addr;
    old_value = 64'($urandom % (1 << 28));
    new_value = 64'($urandom % (1 << 28));
    what = $sformatf("%s%s%s reset %0d ring and %0d core cycles after the start of a %s %0d ring cycles later",
                     core_side ? "core" : "", (core_side && ring_side) ? " and " : "", ring_side ? "ring" : "", offset, delay,
                     (kind == KIND_WRITE) ? "write" : "read", lead);
    ring_write(addr, old_value);
    ring_idle(2);
    if (verbose) begin
      $display("sweep: %s, from ring cycle %0d", what, ring_cycle);
    end
    fork
      begin
        ring_wait_cycles(lead);
        ring_request(kind, 0, addr, new_value, status, got);
      end
      begin
        ring_wait_cycles(offset);
        core_wait(delay);
        fork
          begin
            if (core_side) begin
              core_reset_pulse(core_reset_min());
            end
          end
          begin
            if (ring_side) begin
              ring_reset_pulse(RING_RESET_CYCLES);
            end
          end
        join
      end
    join
    wait (rst_n == 1'b1 && ring_rst_n == 1'b1);
    ring_idle(6);
    saved_known[addr - A_PITCH] = 1'b0;

    // OUTCOME OF THE CUT TRANSFER
    // A frame closing from the ring cycle in which rst_n falls to the one in
    // which it rises gets the reset error, or no response where the ring
    // reset reaches the ring half first. The core reset alone answers every
    // request.
    inside_core = core_side && frame_close_ring >= rst_fall_ring && frame_close_ring <= rst_rise_ring;
    if (core_side && !ring_side && status == ST_NONE) begin
      fail($sformatf("%s left it without a response", what));
    end
    if (inside_core && status != ST_RESET && !(ring_side && status == ST_NONE)) begin
      fail($sformatf("%s, closing in ring cycle %0d of a reset from %0d to %0d, answered with status %0d", what,
                     frame_close_ring, rst_fall_ring, rst_rise_ring, status));
    end
    if (status != ST_NONE && status != ST_DONE && !(core_side && status == ST_RESET)) begin
      fail($sformatf("%s answered with status %0d", what, status));
    end
    if (kind == KIND_READ && status == ST_DONE && got != old_value) begin
      fail($sformatf("%s gave %h, expected %h", what, got, old_value));
    end

    // NO HALF-TAKEN FRAME AND NO REPLAY
    cut_status = status;
    ring_request(KIND_READ, 0, addr, '0, status, got);
    if (status != ST_DONE && status != ST_DROP) begin
      fail($sformatf("read after the %s answered with status %0d", what, status));
    end
    if (kind == KIND_WRITE && cut_status == ST_DONE && got != new_value) begin
      fail($sformatf("%s answered as done left %h, expected %h", what, got, new_value));
    end
    if (kind == KIND_WRITE && cut_status == ST_RESET && got != old_value) begin
      fail($sformatf("%s answered with the reset error left %h, expected %h", what, got, old_value));
    end
    if (kind == KIND_WRITE && cut_status == ST_NONE && got != old_value && got != new_value) begin
      fail($sformatf("%s left %h, neither %h nor %h", what, got, old_value, new_value));
    end
    if (kind == KIND_READ && got != old_value) begin
      fail($sformatf("%s changed the entry to %h", what, got));
    end
    ring_idle(12);
    ring_expect(addr, got, '1);
  endtask

  task automatic reset_wait_epoch();
    wait (rst_n == 1'b1);
    wait_epoch();
  endtask

  task automatic first_accesses();
    int status;
    logic [63:0] got;
    logic [63:0] value;

    // AN ACCESS IN THE FIRST CYCLE AFTER THE CORE RESET
    // A row and a select presented as rst_n rises are dropped. A read
    // closing in ring cycles 1 to 3 may get the reset error, and one closing
    // in ring cycle 4 is served.
    fork
      core_reset_pulse(core_reset_min());
      begin
        repeat (core_reset_min()) begin
          @(negedge clk);
        end
        fork
          drive_row(40, 0, 1);
          begin
            @(negedge clk);
            in_rgn_valid = 1'b1;
            in_rgn_id = 8'd2;
            @(negedge clk);
            in_rgn_valid = 1'b0;
            in_rgn_id = 8'h0;
          end
        join
      end
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        ring_request(KIND_READ, 0, A_RECIPE + 1, '0, status, got);
        if (status != ST_DONE && status != ST_RESET) begin
          fail($sformatf("read in the first ring cycle after rst_n answered with status %0d", status));
        end
      end
    join
    core_idle(1);
    reset_wait_epoch();
    drain();
    core_idle(LEAD);
    drive_row(40, 0, 1);
    drain();
    expect_status(64'h0, 64'h600);
    fork
      core_reset_pulse(core_reset_min());
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        @(posedge ring_clk);
        ring_wait_cycles(1);
        ring_request(KIND_READ, 0, A_RECIPE + 1, '0, status, got);
        if (frame_close_ring - rst_rise_ring != 4) begin
          fail($sformatf("bench placed the read to close in ring cycle %0d after rst_n, not 4", frame_close_ring - rst_rise_ring));
        end
        if (status != ST_DONE || got != recipe[1]) begin
          fail($sformatf("read closing in ring cycle 4 after rst_n answered with status %0d and %h", status, got));
        end
      end
    join
    reset_wait_epoch();

    // AN ACCESS IN THE FIRST CYCLES AFTER THE RING RESET
    // Frames starting in ring cycles 0 and 1 are dropped whole, and one
    // starting in cycle 4 after an idle cycle is served.
    value = 64'($urandom % (1 << 28));
    ring_write(A_PITCH + 200, value ^ 64'h1);
    ring_timeout = 60;
    for (int start = 0; start < 2; start++) begin
      fork
        ring_reset_pulse(RING_RESET_CYCLES);
        begin
          ring_wait_cycles(RING_RESET_CYCLES + start);
          ring_request(KIND_WRITE, 0, A_PITCH + 200, value, status, got);
        end
      join
      if (frame_start_ring - ring_rst_rise_ring != start) begin
        fail($sformatf("bench placed the write in ring cycle %0d after ring_rst_n, not %0d", frame_start_ring - ring_rst_rise_ring, start));
      end
      if (status != ST_NONE) begin
        fail($sformatf("write in ring cycle %0d after ring_rst_n answered with status %0d", start, status));
      end
      ring_idle(4);
      ring_request(KIND_READ, 0, A_PITCH + 200, '0, status, got);
      if (status != ST_DONE && status != ST_DROP) begin
        fail($sformatf("read after a ring reset answered with status %0d", status));
      end
      if (got != (value ^ 64'h1)) begin
        fail($sformatf("write in ring cycle %0d after ring_rst_n left %h, expected %h", start, got, value ^ 64'h1));
      end
    end
    ring_timeout = RING_TIMEOUT;
    fork
      ring_reset_pulse(RING_RESET_CYCLES);
      begin
        ring_wait_cycles(RING_RESET_CYCLES + 4);
        ring_request(KIND_WRITE, 0, A_PITCH + 200, value, status, got);
      end
    join
    if (frame_start_ring - ring_rst_rise_ring != 4) begin
      fail($sformatf("bench placed the write in ring cycle %0d after ring_rst_n, not 4", frame_start_ring - ring_rst_rise_ring));
    end
    if (status != ST_DONE && status != ST_DROP) begin
      fail($sformatf("write four ring cycles after ring_rst_n answered with status %0d", status));
    end
    ring_expect(A_PITCH + 200, value, '1);
    saved_known[200] = 1'b0;
  endtask

  // Every phase below runs once with clean synchronizers and once skewed.
  task automatic reset_cases();
    int status;
    logic [63:0] got;
    logic [63:0] value;
    int updates_before;
    setup_region(1, to_fixed(40.0), pinned_recipe(40));
    setup_region(2, to_fixed(70.0), plain_recipe());
    load_phase(to_fixed(40.0), 1'b1);
    ring_write(A_COEF + 0, random_row());
    switch_region(1, 60);

    // CORE RESET IN MID-TRAFFIC
    // Tracking is on before it, so both counts must start again from 0.
    // PERR_USE is set too, and must be 0 again afterwards.
    updates_before = int'(tstat_total[KIND_UPDATES]);
    ring_write(A_CTRL, 64'h5);
    core_idle(LEAD);
    drive_row(160, 0, 1);
    core_idle(2 * EPOCH);
    tstat_check();
    expect_min(int'(tstat_total[KIND_UPDATES]) - updates_before, 1, "updates before the core reset");
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          drive_row(160, 5, 3);
        end
      end
      begin
        core_wait(200);
        core_reset_pulse(core_reset_min());
      end
      begin
        for (int i = 0; i < 6; i++) begin
          ring_request(KIND_READ, 0, A_RECIPE + 1, '0, status, got);
          if (status != ST_DONE && status != ST_RESET) begin
            fail($sformatf("read during a core reset answered with status %0d", status));
          end
          if (status == ST_DONE && got != recipe[1]) begin
            fail($sformatf("read during a core reset gave %h", got));
          end
        end
      end
    join
    reset_wait_epoch();
    drain();
    tstat_check();
    ring_expect(A_CTRL, 64'h0, '1);
    switch_region(1, 60);
    core_idle(1);
    drain();
    perr_case(LANES, 1'b0);
    ring_write(A_CTRL, 64'h0);

    // A REQUEST WHILE THE CORE IS IN RESET
    fork
      core_reset_pulse(core_reset_min() * 3);
      begin
        ring_wait_cycles(2);
        ring_request(KIND_READ, 0, A_RECIPE + 1, '0, status, got);
        if (status != ST_RESET) begin
          fail($sformatf("read while rst_n is low answered with status %0d, expected the reset error", status));
        end
      end
    join
    reset_wait_epoch();

    // A REQUEST ENDING AS THE CORE RESET ENDS
    // The frame and the idle cycle that closes it are presented while rst_n
    // is low, and rst_n rises 0 to 3 ring cycles after that idle cycle.
    for (int late = 0; late < 4; late++) begin
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          @(negedge ring_in_valid);
          repeat (late + 1) begin
            @(posedge ring_clk);
          end
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          wait (rst_n == 1'b0);
          repeat (core_reset_min()) begin
            @(negedge clk);
          end
          ring_request(KIND_READ, 0, A_RECIPE + 1, '0, status, got);
          if (status != ST_RESET) begin
            fail($sformatf("read ending %0d ring cycles before rst_n rose answered with status %0d, expected the reset error",
                           late, status));
          end
        end
      join
      reset_wait_epoch();
    end
    ring_idle(5);
    ring_expect(A_RECIPE + 1, recipe[1], '1);

    // RING RESET IN MID-TRAFFIC
    setup_region(1, to_fixed(40.0), plain_recipe());
    switch_region(1, 60);
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          drive_row(160, 0, 1);
        end
      end
      begin
        ring_request(KIND_READ, 0, A_RECIPE + 1, '0, status, got);
        ring_idle(3);
        fork
          ring_reset_pulse(RING_RESET_CYCLES);
          ring_request(KIND_READ, 0, A_RECIPE + 1, '0, status, got);
        join
        ring_idle(4);
        ring_expect(A_RECIPE + 1, recipe[1], '1);
      end
    join
    core_idle(1);
    drain();

    first_accesses();

    // NO REPLAY AFTER A RING RESET
    // The ring reset clears the request toggle. Had the core half taken that
    // as a request, it would repeat the last one, a write to the active saved
    // pitch here, and the next row start would show a region load. The first
    // request after a ring reset leaves the toggle set, and the reset starts
    // in each core cycle of a ring cycle.
    setup_region(1, to_fixed(40.0), plain_recipe());
    switch_region(1, 60);
    for (int delay = 0; delay < 10; delay++) begin
      ring_reset_pulse(RING_RESET_CYCLES);
      ring_idle(RING_RESET_CYCLES + 2);
      ring_write(A_PITCH + trk_region, 64'(to_fixed((delay % 2 == 0) ? 40.0 : 44.0)));
      core_idle(LEAD + 2);
      drive_row(20, 0, 1);
      core_idle(20);
      ring_wait_cycles(1);
      core_wait(delay);
      ring_reset_pulse(RING_RESET_CYCLES);
      ring_idle(RING_RESET_CYCLES + 2);
      core_idle(LEAD + 2);
      drive_row(20, 0, 1);
      core_idle(20);
    end
    drain();

    // BOTH RESETS TOGETHER IN MID-TRAFFIC
    // Every register shows its reset value afterwards, the sticky parity
    // error among them.
    setup_region(1, to_fixed(40.0), pinned_recipe(40));
    switch_region(1, 60);
    ring_write(A_CTRL, 64'h7);
    core_idle(2 * EPOCH);
    tstat_check();
    fork
      begin
        for (int i = 0; i < 2; i++) begin
          drive_row(160, 5, 3);
        end
      end
      begin
        core_wait(150);
        fork
          core_reset_pulse(core_reset_min());
          ring_reset_pulse(RING_RESET_CYCLES);
        join
      end
      begin
        for (int i = 0; i < 3; i++) begin
          ring_request(KIND_READ, 0, A_RECIPE + 1, '0, status, got);
          if (status != ST_NONE && status != ST_DONE && status != ST_RESET) begin
            fail($sformatf("read around both resets answered with status %0d", status));
          end
          if (status == ST_DONE && got != recipe[1]) begin
            fail($sformatf("read around both resets gave %h", got));
          end
        end
      end
    join
    reset_wait_epoch();
    drain();
    ring_idle(4);
    ring_expect(A_CTRL, 64'h0, '1);
    expect_status(64'h0, 64'h600);
    ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
    tstat_check();
    ring_expect(A_RECIPE + 1, recipe[1], '1);
    setup_region(1, to_fixed(40.0), plain_recipe());
    switch_region(1, 60);
    core_idle(1);
    drain();

    // EACH RESET, AND BOTH, IN EACH RING CYCLE OF A TRANSFER
    for (int offset = 0; offset < 16; offset++) begin
      sweep_point(1'b1, 1'b0, KIND_WRITE, 0, offset, 0);
      sweep_point(1'b0, 1'b1, KIND_WRITE, 0, offset, 0);
      sweep_point(1'b1, 1'b1, KIND_WRITE, 0, offset, 0);
    end
    for (int offset = 0; offset < 14; offset++) begin
      sweep_point(1'b1, 1'b0, KIND_READ, 0, offset, 0);
      sweep_point(1'b0, 1'b1, KIND_READ, 0, offset, 0);
      sweep_point(1'b1, 1'b1, KIND_READ, 0, offset, 0);
    end

    reset_wait_epoch();
    setup_region(1, to_fixed(40.0), plain_recipe());
    switch_region(1, 60);
    core_idle(1);
    drain();
    tstat_check();
  endtask

  // The second pass takes every assertion one cycle late and every release
  // one cycle early at all four synchronizers, which gives the shortest reset
  // at the registers that the specification allows. The third takes releases
  // late, which gives the latest exit.
  task automatic test_resets();
    max_cycles = 300000;
    start_up();
    reset_cases();
    skew_set(1'b1, 1'b1, 1'b0);
    reset_cases();

    // READS CLOSING AS THE CORE RESET ENDS, IN EVERY CORE CYCLE OF A RING CYCLE
    // The ring half sees the core reset late, so with the skew these frames
    // show whether the minimum length covers the crossing at every phase of
    // the clocks.
    for (int delay = 0; delay < 10; delay++) begin
      for (int lead = core_reset_min() / 10 - 4; lead < core_reset_min() / 10; lead++) begin
        sweep_point(1'b1, 1'b0, KIND_READ, lead, 0, delay);
      end
    end
    reset_wait_epoch();

    // A late release as well, for the first accesses
    skew_set(1'b1, 1'b0, 1'b1);
    setup_region(1, to_fixed(40.0), plain_recipe());
    switch_region(1, 60);
    first_accesses();
    skew_set(1'b0, 1'b0, 1'b0);
    tstat_finish(10, 10);
    tstat_expect_cases(13'b1_1100_0000_0101);
    expect_min(tstat_cases[10], 20, "core resets");
  endtask

  // SCAN ENABLE
  // scan_en must open every lane clock gate. In a netlist with scan chains it
  // also shifts every flop, so it is raised only in the cycles between the
  // fall of rst_n and the lanes' reset: the top's assertions are off there,
  // and the gate would otherwise be stopped. Both resets run to their
  // minimum length, and no output is judged until they have ended.
  task automatic scan_phase();
    int edges_before;
    edges_before = gate_scan_edges;
    core_idle(1);
    fork
      core_reset_pulse(core_reset_min());
      ring_reset_pulse(RING_RESET_CYCLES);
      begin
        @(negedge clk);
        scan_en = 1'b1;
        repeat (LANE_RESET_LAG) begin
          @(negedge clk);
        end
        scan_en = 1'b0;
      end
    join
    reset_wait_epoch();
    ring_idle(2);
    if (gate_on && gate_scan_edges - edges_before != LANES * LANE_RESET_LAG) begin
      fail($sformatf("%0d lane clock edges judged under scan_en, %0d expected", gate_scan_edges - edges_before,
                     LANES * LANE_RESET_LAG));
    end
  endtask

  // UNKNOWN VALUES AFTER RESET
  task automatic test_xcheck();
    max_cycles = 2000;
    start_up();
    scan_phase();
    core_idle(40);
    expect_status(64'h0, 64'h600);
    ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
    tstat_check();
    drive_row(20, 0, 1);
    core_idle(1);
    drain();
    expect_min(beats_checked, 60, "result beats");
  endtask

  // TSTAT WRAP
  // Every epoch carries one row at pitch 16 in a region whose range is 16 to
  // 16, so every dump is accepted and gives a step that is clamped back to 16.
  // Both counts pass 32,768 and wrap at 65,536.
  localparam int WRAP_EPOCHS = 65800;

  task automatic test_tstat_wrap();
    max_cycles = WRAP_EPOCHS * EPOCH + 30000;
    start_up();
    setup_region(R0 + 1, to_fixed(16.0), recipe_word(16, 16, 0, 31, 0));
    load_phase(to_fixed(16.0), 1'b0);
    ring_write(A_CTRL, 64'h1);
    pix_mode = MODE_RANDOM;
    pulse_select(R0 + 1);
    core_idle(LEAD + 2);
    tstat_check();
    tstat_reader_start(3000, 9000);
    for (int i = 0; i < WRAP_EPOCHS; i++) begin
      drive_row(16, 0, 1);
      core_idle(EPOCH - 16);
    end
    tstat_reader_stop();
    drain();
    core_idle(2 * EPOCH);
    tstat_check();
    tstat_write('1);
    tstat_check();
    expect_min(int'(tstat_total[KIND_ACCEPTS]), 65540, "accepted dumps");
    expect_min(int'(tstat_total[KIND_UPDATES]), 65540, "updates");
    expect_min(tstat_exact, 300, "exact TSTAT reads");
    tstat_expect_cases(11'b000_0000_0101);
  endtask

  // RING RESPONSE TIME
  // clk runs at 1.55 ns here (see c2c_tb.sv), so that a table read's seven
  // core edges cross a ring edge in about half of the reads. No pixels flow,
  // so the tracker never holds a memory and every response must come at its
  // bound.
  localparam int TIMING_ROUNDS = 20;

  task automatic timing_access(input int addr, input logic [63:0] value);
    logic [63:0] expected;
    logic [63:0] mask;
    ring_write(addr, value);
    ring_idle($urandom % 4);
    ring_model(addr, expected, mask);
    if (mask == '0) begin
      fail($sformatf("no bench copy of %h after its write", addr));
    end
    ring_expect(addr, expected, mask);
    ring_idle($urandom % 4);
  endtask

  task automatic test_ring_timing();
    int requests;
    int checked;
    int reads;
    int crossed;
    int at_bound;
    int two_answers;
    logic [63:0] ctrl;
    max_cycles = 45000;
    start_up();
    timing_exact = 1'b1;
    requests = timing_requests;
    checked = timing_checked;
    reads = timing_table_reads;
    crossed = timing_crossed;
    at_bound = timing_at_bound;
    two_answers = timing_two_answers;

    for (int round = 0; round < TIMING_ROUNDS; round++) begin
      // MEMORIES
      // Region 0 is active, and a write to its saved pitch would act as a select.
      timing_access(A_RECIPE + int'($urandom % 256), {22'h0, 42'({$urandom, $urandom})});
      timing_access(A_PITCH + 1 + int'($urandom % 255), {$urandom, $urandom});
      timing_access(A_COEF + int'($urandom % 128), {$urandom, $urandom});

      // REGISTERS
      ctrl = 64'(2 * (round % 4));
      ring_write(A_CTRL, ctrl);
      ring_idle($urandom % 4);
      ring_expect(A_CTRL, ctrl, '1);
      expect_status(64'h0, 64'h600);
      ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
      ring_idle($urandom % 4);
      tstat_check();
      case (round % 3)
        0: ring_write(A_STATUS, '1);
        1: ring_write(A_TRACK, {$urandom, $urandom});
        default: tstat_write({$urandom, $urandom});
      endcase
      ring_idle($urandom % 4);
    end

    timing_exact = 1'b0;
    requests = timing_requests - requests;
    checked = timing_checked - checked;
    reads = timing_table_reads - reads;
    crossed = timing_crossed - crossed;
    at_bound = timing_at_bound - at_bound;
    two_answers = timing_two_answers - two_answers;
    $display("ring response time: %0d responses checked, %0d at the bound, %0d of %0d table reads with the acknowledge across a ring edge, %0d with two answers",
             checked, at_bound, crossed, reads, two_answers);
    if (checked != requests) begin
      fail($sformatf("%0d of %0d ring requests had their response time judged", checked, requests));
    end
    expect_min(crossed, 10, "table reads across a ring edge");
    expect_min(reads - crossed, 10, "table reads within a ring cycle");
  endtask
