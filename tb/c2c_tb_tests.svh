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
    drain();
    core_idle(16);
    ring_idle(4);
    if (!bench_idle()) begin
      fail("result beats still expected at the end of the run");
    end
    finishing = 1'b1;
    $display("checked: %0d result beats (%0d with references), %0d status pulses, %0d tracker steps (%0d moved), %0d ring requests, %0d ring words forwarded, largest latency %0d cycles",
             beats_checked, refs_checked, trk_pulses, steps_checked, steps_taken, ring_requests, ring_forwarded, latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  function automatic logic [63:0] plain_recipe();
    return recipe_word(P_MIN, P_MAX, 2, 5, 64);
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
  endtask

  // PITCH ENDS
  task automatic test_pitch_ends();
    real pitches [8];
    int pitch;
    int beats;
    max_cycles = 54000;
    start_up();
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
    max_cycles = 86000;
    start_up();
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
    drain();
    expect_min(steps_checked, 400, "tracker steps");
  endtask

  // FLAT FIELD
  task automatic test_flat();
    int seed;
    int drift;
    max_cycles = 66000;
    start_up();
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
  endtask

  // SLEW
  task automatic test_slew();
    logic [63:0] rec;
    max_cycles = 69000;
    start_up();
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
  endtask

  // GAPS, ROWS AND DRAINS
  task automatic test_gaps();
    max_cycles = 43000;
    start_up();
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
  endtask

  // REGIONS
  task automatic test_regions();
    logic [63:0] rec;
    int region;
    max_cycles = 76000;
    start_up();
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
    ring_write(A_CTRL, 64'h0);
    expect_min(region_loads, 70, "region loads");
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
    max_cycles = 54000;
    start_up();
    ring_junk = 1'b1;
    junk_idle = 1'b1;

    // RESET VALUES
    ring_expect(A_CTRL, 64'h0, '1);
    expect_status(64'h0, 64'h600);
    ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);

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
    ring_expect(A_CTRL, 64'h0, '1);
    ring_write(A_CTRL, 64'h2);
    ring_expect(A_CTRL, 64'h2, '1);
    ring_write(A_CTRL, 64'h0);
    ring_write(A_TRACK, {$urandom, $urandom});
    ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
    expect_status(64'h0, 64'h600);
    ring_write(A_STATUS, '1);
    expect_status(64'h0, 64'h600);

    // ADDRESS ERRORS
    bad[0] = 32'h0280;
    bad[1] = 32'h02ff;
    bad[2] = 32'h0303;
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
  endtask

  // RESETS
  int sweep_addr = 0;

  task automatic sweep_point(input bit core_side, input int kind, input int offset);
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] got;
    int addr;
    int status;
    int cut_status;
    sweep_addr = (sweep_addr + 1) % 64;
    addr = A_PITCH + 128 + sweep_addr;
    old_value = 64'($urandom % (1 << 28));
    new_value = 64'($urandom % (1 << 28));
    ring_write(addr, old_value);
    ring_idle(2);
    if (verbose) begin
      $display("sweep %s reset, %s, offset %0d, from ring cycle %0d", core_side ? "core" : "ring",
               (kind == KIND_WRITE) ? "write" : "read", offset, ring_cycle);
    end
    fork
      begin
        ring_request(kind, 0, addr, new_value, status, got);
      end
      begin
        ring_wait_cycles(offset);
        if (core_side) begin
          core_reset_pulse(core_reset_min());
        end else begin
          ring_reset_pulse(RING_RESET_CYCLES);
        end
      end
    join
    wait (rst_n == 1'b1 && ring_rst_n == 1'b1);
    ring_idle(6);
    saved_known[addr - A_PITCH] = 1'b0;

    // OUTCOME OF THE CUT TRANSFER
    if (core_side && status == ST_NONE) begin
      fail($sformatf("core reset %0d ring cycles into a transfer left it without a response", offset));
    end
    if (status != ST_NONE && status != ST_DONE && !(core_side && status == ST_RESET)) begin
      fail($sformatf("transfer cut by a reset at ring cycle %0d answered with status %0d", offset, status));
    end
    if (kind == KIND_READ && status == ST_DONE && got != old_value) begin
      fail($sformatf("read cut by a reset at ring cycle %0d gave %h, expected %h", offset, got, old_value));
    end

    // NO HALF-TAKEN FRAME AND NO REPLAY
    cut_status = status;
    ring_request(KIND_READ, 0, addr, '0, status, got);
    if (status != ST_DONE && status != ST_DROP) begin
      fail($sformatf("read after a reset at ring cycle %0d answered with status %0d", offset, status));
    end
    if (kind == KIND_WRITE && cut_status == ST_DONE) begin
      if (got != new_value) begin
        fail($sformatf("write answered before a reset at ring cycle %0d left %h, expected %h", offset, got, new_value));
      end
    end else if (kind == KIND_WRITE) begin
      if (got != old_value && got != new_value) begin
        fail($sformatf("write cut by a reset at ring cycle %0d left %h, neither %h nor %h", offset, got, old_value, new_value));
      end
    end else if (kind == KIND_READ && got != old_value) begin
      fail($sformatf("read cut by a reset at ring cycle %0d changed the entry to %h", offset, got));
    end
    ring_idle(12);
    ring_expect(addr, got, '1);
  endtask

  task automatic reset_wait_epoch();
    wait (rst_n == 1'b1);
    wait_epoch();
  endtask

  task automatic test_resets();
    int status;
    logic [63:0] got;
    logic [63:0] value;
    max_cycles = 68000;
    start_up();
    setup_region(1, to_fixed(40.0), plain_recipe());
    load_phase(to_fixed(40.0), 1'b1);
    ring_write(A_COEF + 0, random_row());
    switch_region(1, 60);

    // CORE RESET IN MID-TRAFFIC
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

    // AN ACCESS IN THE FIRST CYCLE AFTER EACH RESET
    fork
      core_reset_pulse(core_reset_min());
      begin
        repeat (core_reset_min()) begin
          @(negedge clk);
        end
        drive_row(40, 0, 1);
      end
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        ring_request(KIND_READ, 0, A_RECIPE + 1, '0, status, got);
        if (status != ST_DONE && status != ST_RESET) begin
          fail($sformatf("read in the first ring cycle after rst_n answered with status %0d", status));
        end
        ring_idle(5);
        ring_expect(A_RECIPE + 1, recipe[1], '1);
      end
    join
    core_idle(1);
    reset_wait_epoch();
    drain();
    // A frame in the first ring cycle after the ring reset is dropped whole.
    value = 64'($urandom % (1 << 28));
    ring_write(A_PITCH + 200, value ^ 64'h1);
    ring_timeout = 60;
    fork
      ring_reset_pulse(RING_RESET_CYCLES);
      begin
        ring_wait_cycles(RING_RESET_CYCLES);
        ring_request(KIND_WRITE, 0, A_PITCH + 200, value, status, got);
      end
    join
    ring_timeout = RING_TIMEOUT;
    if (status != ST_NONE) begin
      fail($sformatf("write in the first ring cycle after ring_rst_n answered with status %0d", status));
    end
    ring_idle(4);
    ring_request(KIND_READ, 0, A_PITCH + 200, '0, status, got);
    if (status != ST_DONE && status != ST_DROP) begin
      fail($sformatf("read after a ring reset answered with status %0d", status));
    end
    if (got != (value ^ 64'h1)) begin
      fail($sformatf("write in the first ring cycle after ring_rst_n left %h, expected %h", got, value ^ 64'h1));
    end

    // A frame four ring cycles after the ring reset is served.
    fork
      ring_reset_pulse(RING_RESET_CYCLES);
      begin
        ring_wait_cycles(RING_RESET_CYCLES + 4);
        ring_request(KIND_WRITE, 0, A_PITCH + 200, value, status, got);
      end
    join
    if (status != ST_DONE && status != ST_DROP) begin
      fail($sformatf("write four ring cycles after ring_rst_n answered with status %0d", status));
    end
    ring_expect(A_PITCH + 200, value, '1);
    saved_known[200] = 1'b0;

    // BOTH RESETS TOGETHER AT THE MINIMUM LENGTH
    fork
      core_reset_pulse(core_reset_min());
      ring_reset_pulse(RING_RESET_CYCLES);
    join
    reset_wait_epoch();
    ring_idle(4);
    ring_expect(A_RECIPE + 1, recipe[1], '1);
    setup_region(1, to_fixed(40.0), plain_recipe());
    switch_region(1, 60);
    core_idle(1);
    drain();

    // EACH RESET IN EACH RING CYCLE OF A TRANSFER
    for (int offset = 0; offset < 16; offset++) begin
      sweep_point(1'b1, KIND_WRITE, offset);
      sweep_point(1'b0, KIND_WRITE, offset);
    end
    for (int offset = 0; offset < 14; offset++) begin
      sweep_point(1'b1, KIND_READ, offset);
      sweep_point(1'b0, KIND_READ, offset);
    end
    reset_wait_epoch();
    setup_region(1, to_fixed(40.0), plain_recipe());
    switch_region(1, 60);
    core_idle(1);
    drain();
  endtask

  // UNKNOWN VALUES AFTER RESET
  task automatic test_xcheck();
    max_cycles = 2000;
    start_up();
    core_idle(40);
    expect_status(64'h0, 64'h600);
    ring_expect(A_TRACK, 64'(P_RESET_FIX), '1);
    drive_row(20, 0, 1);
    core_idle(1);
    drain();
    expect_min(beats_checked, 60, "result beats");
  endtask
