  // PIXEL SOURCE
  localparam int MODE_RANDOM = 0;
  localparam int MODE_CELLS = 1;
  localparam int MODE_FLAT = 2;

  int pix_mode = MODE_RANDOM;
  real cell_pitch = 517.3;
  real cell_drift = 0.0;                      // change of the true pitch per pixel
  real lane_pos [LANES];
  real lane_pitch [LANES];
  bit junk_idle = 1'b0;
  bit suppress_eol = 1'b0;
  int drive_stamp = -1;
  real bump_at [8];
  real bump_amp [8];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_pos[l] = 0.0;
      lane_pitch[l] = 517.3;
    end
    bump_at[0] = 0.04;
    bump_at[1] = 0.13;
    bump_at[2] = 0.29;
    bump_at[3] = 0.37;
    bump_at[4] = 0.52;
    bump_at[5] = 0.63;
    bump_at[6] = 0.78;
    bump_at[7] = 0.91;
    bump_amp[0] = 2600.0;
    bump_amp[1] = 1400.0;
    bump_amp[2] = 3100.0;
    bump_amp[3] = 900.0;
    bump_amp[4] = 2200.0;
    bump_amp[5] = 1700.0;
    bump_amp[6] = 2900.0;
    bump_amp[7] = 1200.0;

    // Started here for the same reason as the ring agent.
    fork
      core_agent();
    join_none
  end

  // A cell pattern of sharp features, so the autocorrelation peaks at the cell pitch.
  function automatic int cell_value(input real pos, input real pitch);
    real frac;
    real offset_px;
    real value;
    frac = pos - $floor(pos);
    value = 300.0;
    for (int i = 0; i < 8; i++) begin
      offset_px = frac - bump_at[i];
      if (offset_px >= 0.5) begin
        offset_px = offset_px - 1.0;
      end
      if (offset_px < -0.5) begin
        offset_px = offset_px + 1.0;
      end
      offset_px = offset_px * pitch;
      if (offset_px > -12.0 && offset_px < 12.0) begin
        value = value + bump_amp[i] * $exp(-(offset_px * offset_px) / 4.5);
      end
    end
    if (value > 4095.0) begin
      value = 4095.0;
    end
    return int'(value);
  endfunction

  task automatic next_pixel(input int l, output logic [11:0] pixel);
    int value;
    case (pix_mode)
      MODE_CELLS: begin
        value = cell_value(lane_pos[l], lane_pitch[l]) + int'($urandom % 9) - 4;
        lane_pos[l] = lane_pos[l] + 1.0 / lane_pitch[l];
        lane_pitch[l] = lane_pitch[l] + cell_drift;
      end
      MODE_FLAT: begin
        value = 2000 + int'($urandom % 5) - 2;
      end
      default: begin
        value = int'($urandom % 4096);
      end
    endcase
    if (value < 0) begin
      value = 0;
    end
    if (value > 4095) begin
      value = 4095;
    end
    pixel = value[11:0];
  endtask

  task automatic row_pattern_start();
    for (int l = 0; l < LANES; l++) begin
      lane_pos[l] = real'($urandom % 1000) / 1000.0;
      lane_pitch[l] = cell_pitch;
    end
  endtask

  task automatic lane_idle(input int l);
    in_valid[l] = 1'b0;
    in_sol[l] = junk_idle ? 1'($urandom) : 1'b0;
    in_eol[l] = junk_idle ? 1'($urandom) : 1'b0;
    in_data[l] = junk_idle ? 24'($urandom) : 24'h0;
  endtask

  // CORE AGENT
  // Stimulus that lasts several clk cycles runs in this one process, so that
  // it is compiled once and not at every call. The agent has waited on every
  // falling clk edge since time 0, so it takes each edge before any caller. A
  // job starts on the first edge after the one it was asked in, where the
  // caller would have driven its first beat, and the caller counts the same
  // edges and goes on in its own place once the job is done. Only one process
  // drives the lanes at a time, so one agent serves them all.
  localparam int JOB_IDLE = 0;
  localparam int JOB_ROW = 1;
  localparam int JOB_SOLO = 2;
  localparam int JOB_STRAY = 3;

  int core_asked = 0;
  int core_served = 0;
  realtime core_ask_time = 0.0;
  int core_ask_job = JOB_IDLE;
  int core_ask_beats = 0;
  int core_ask_gap_pct = 0;
  int core_ask_gap_max = 1;
  int core_ask_lane = 0;
  int core_ask_pause = 0;
  int core_last_edge = 0;                     // edge of the job that ends it, 0 while unknown
  string core_random = "";                    // random state that the job draws from

  task automatic core_agent();
    forever begin
      @(negedge clk);
      if (core_served != core_asked && core_ask_time < $realtime) begin
        `ifndef VERILATOR
        process::self().set_randstate(core_random);
        `endif
        case (core_ask_job)
          JOB_ROW: row_beats(core_ask_beats, core_ask_gap_pct, core_ask_gap_max);
          JOB_SOLO: solo_beats(core_ask_lane, core_ask_beats, core_ask_pause);
          JOB_STRAY: stray_beats(core_ask_beats);
          default: idle_cycles(core_ask_beats);
        endcase
        `ifndef VERILATOR
        core_random = process::self().get_randstate();
        `endif
        core_served = core_asked;
      end
    end
  endtask

  // Hands a job to the agent and waits until it is done. A job that ends on
  // its first edge is known here, and the agent tells any later last edge one
  // edge ahead, so the caller never depends on which of the two goes first.
  // The caller's random state goes with the job, as with the ring agent.
  task automatic core_call(input int job, input int beats, input int gap_pct, input int gap_max, input int lane,
                           input int pause);
    int ticket;
    int edges;
    while (core_served != core_asked) begin
      @(core_served);
    end
    core_ask_job = job;
    core_ask_beats = beats;
    core_ask_gap_pct = gap_pct;
    core_ask_gap_max = gap_max;
    core_ask_lane = lane;
    core_ask_pause = pause;
    core_last_edge = (beats <= 1) ? 1 : 0;
    `ifndef VERILATOR
    core_random = process::self().get_randstate();
    `endif
    core_ask_time = $realtime;
    core_asked++;
    ticket = core_asked;
    edges = 0;
    do begin
      @(negedge clk);
      edges++;
    end while (core_last_edge == 0 || edges < core_last_edge);
    while (core_served != ticket) begin
      @(core_served);
    end
    `ifndef VERILATOR
    process::self().set_randstate(core_random);
    `endif
  endtask

  // CORE STIMULUS
  task automatic core_idle(input int n);
    if (n > 0) begin
      core_call(JOB_IDLE, n, 0, 1, 0, 0);
    end
  endtask

  // Waits without driving, beside a process that drives.
  task automatic core_wait(input int n);
    repeat (n) begin
      @(negedge clk);
    end
  endtask

  task automatic ring_wait_cycles(input int n);
    repeat (n) begin
      @(negedge ring_clk);
    end
  endtask

  // Drives one row on every lane, all starting together. Each lane pauses on its own.
  task automatic drive_row(input int beats, input int gap_pct, input int gap_max);
    row_pattern_start();
    core_call(JOB_ROW, beats, gap_pct, gap_max, 0, 0);
  endtask

  // One row on every lane, where all but one lane pause after their first beat.
  task automatic drive_row_solo(input int lane, input int beats, input int pause);
    row_pattern_start();
    core_call(JOB_SOLO, beats, 0, 1, lane, pause);
  endtask

  // Drives rows of equal delay back to back.
  task automatic drive_rows(input int rows, input int beats, input int gap);
    for (int i = 0; i < rows; i++) begin
      drive_row(beats, 0, 1);
      if (gap > 0) begin
        core_idle(gap);
      end
    end
  endtask

  // Beats that belong to no row.
  task automatic drive_stray(input int beats);
    if (beats > 0) begin
      core_call(JOB_STRAY, beats, 0, 1, 0, 0);
    end
  endtask

  // AGENT JOBS
  // Each starts on the edge on which the agent takes it.
  task automatic idle_cycles(input int n);
    for (int edge_count = 1; edge_count <= n; edge_count++) begin
      if (edge_count > 1) begin
        @(negedge clk);
      end
      for (int l = 0; l < LANES; l++) begin
        lane_idle(l);
      end
      if (edge_count + 1 == n) begin
        core_last_edge = n;
      end
    end
  endtask

  // Whether the next edge ends a row. A lane sends on it unless it has sent
  // every beat or holds.
  function automatic bit row_ends_next(input int sent [LANES], input int hold [LANES], input int beats);
    for (int l = 0; l < LANES; l++) begin
      if (sent[l] < beats - 1 || (sent[l] == beats - 1 && hold[l] > 0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic row_beats(input int beats, input int gap_pct, input int gap_max);
    int sent [LANES];
    int hold [LANES];
    bit busy;
    int edge_count;
    logic [11:0] p0;
    logic [11:0] p1;
    for (int l = 0; l < LANES; l++) begin
      sent[l] = 0;
      hold[l] = 0;
    end
    edge_count = 1;
    do begin
      busy = 1'b0;
      drive_stamp = cycle;
      for (int l = 0; l < LANES; l++) begin
        if (sent[l] >= beats || hold[l] > 0) begin
          lane_idle(l);
          if (hold[l] > 0) begin
            hold[l] = hold[l] - 1;
          end
        end else begin
          next_pixel(l, p0);
          next_pixel(l, p1);
          in_valid[l] = 1'b1;
          in_sol[l] = (sent[l] == 0);
          in_eol[l] = (sent[l] == beats - 1) && !suppress_eol;
          in_data[l] = {p1, p0};
          sent[l] = sent[l] + 1;
          if (sent[l] < beats && gap_pct > 0 && int'($urandom % 100) < gap_pct) begin
            hold[l] = 1 + int'($urandom % gap_max);
          end
        end
        if (sent[l] < beats) begin
          busy = 1'b1;
        end
      end
      if (busy) begin
        if (row_ends_next(sent, hold, beats)) begin
          core_last_edge = edge_count + 1;
        end
        @(negedge clk);
        edge_count++;
      end
    end while (busy);
  endtask

  task automatic solo_beats(input int lane, input int beats, input int pause);
    int sent [LANES];
    int hold [LANES];
    bit busy;
    int edge_count;
    logic [11:0] p0;
    logic [11:0] p1;
    for (int l = 0; l < LANES; l++) begin
      sent[l] = 0;
      hold[l] = 0;
    end
    edge_count = 1;
    do begin
      busy = 1'b0;
      drive_stamp = cycle;
      for (int l = 0; l < LANES; l++) begin
        if (sent[l] >= beats || hold[l] > 0) begin
          lane_idle(l);
          if (hold[l] > 0) begin
            hold[l] = hold[l] - 1;
          end
        end else begin
          next_pixel(l, p0);
          next_pixel(l, p1);
          in_valid[l] = 1'b1;
          in_sol[l] = (sent[l] == 0);
          in_eol[l] = (sent[l] == beats - 1);
          in_data[l] = {p1, p0};
          sent[l] = sent[l] + 1;
          if (sent[l] == 1 && l != lane) begin
            hold[l] = pause;
          end
        end
        if (sent[l] < beats) begin
          busy = 1'b1;
        end
      end
      if (busy) begin
        if (row_ends_next(sent, hold, beats)) begin
          core_last_edge = edge_count + 1;
        end
        @(negedge clk);
        edge_count++;
      end
    end while (busy);
  endtask

  task automatic stray_beats(input int beats);
    logic [11:0] p0;
    logic [11:0] p1;
    for (int edge_count = 1; edge_count <= beats; edge_count++) begin
      if (edge_count > 1) begin
        @(negedge clk);
      end
      drive_stamp = cycle;
      for (int l = 0; l < LANES; l++) begin
        next_pixel(l, p0);
        next_pixel(l, p1);
        in_valid[l] = 1'b1;
        in_sol[l] = 1'b0;
        in_eol[l] = 1'b0;
        in_data[l] = {p1, p0};
      end
      if (edge_count + 1 == beats) begin
        core_last_edge = beats;
      end
    end
  endtask

  task automatic pulse_select(input int id);
    @(negedge clk);
    in_rgn_valid = 1'b1;
    in_rgn_id = id[7:0];
    @(negedge clk);
    in_rgn_valid = 1'b0;
    in_rgn_id = junk_idle ? 8'($urandom) : 8'h0;
  endtask

  task automatic select_after(input int delay, input int id);
    fork
      begin
        repeat (delay) begin
          @(negedge clk);
        end
        pulse_select(id);
      end
    join_none
  endtask

  // Idles until the cycle being driven sits at the given offset after an epoch boundary.
  task automatic core_align(input int offset);
    int guard;
    guard = 0;
    if (e0 < 0) begin
      fail("epoch reference unknown");
      return;
    end
    core_idle(1);
    while (((cycle + 1 - e0) % EPOCH + EPOCH) % EPOCH != offset && guard < 200) begin
      core_idle(1);
      guard++;
    end
  endtask

  // Cycles that no row driver claims are idle.
  always @(negedge clk) begin
    if (drive_stamp != cycle) begin
      for (int l = 0; l < LANES; l++) begin
        lane_idle(l);
      end
    end
  end

  // RESETS
  function automatic int core_reset_min();
    int n;
    n = int'($ceil(RESET_NS / period_ns));
    return (n > RESET_CYCLES) ? n : RESET_CYCLES;
  endfunction

  int rst_fall_ring = 0;                      // ring cycles in which rst_n last fell and rose
  int rst_rise_ring = 0;

  task automatic core_reset_pulse(input int n);
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_ring = ring_cycle;
    repeat (n) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    rst_rise_ring = ring_cycle;
  endtask

  int ring_rst_rise_ring = 0;

  task automatic ring_reset_pulse(input int n);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (n) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    ring_rst_rise_ring = ring_cycle;
  endtask

  task automatic wait_epoch();
    int guard;
    guard = 0;
    while (e0 < 0 && guard < 400) begin
      core_idle(1);
      guard++;
    end
    if (e0 < 0) begin
      fail("no res_trk_valid pulse after the core reset");
    end
  endtask

  // Both resets at their minimum length from the start of the run.
  task automatic start_up();
    fork
      begin
        repeat (RING_RESET_CYCLES + 1) begin
          @(negedge ring_clk);
        end
        ring_rst_n = 1'b1;
      end
      begin
        repeat (core_reset_min()) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
      end
    join
    core_idle(1);
    wait_epoch();
    ring_idle(2);
  endtask

  // CONFIGURATION
  function automatic logic [63:0] recipe_word(input int lo, input int hi, input int g, input int curvature, input int threshold);
    logic [63:0] w;
    w = '0;
    w[11:0] = lo[11:0];
    w[23:12] = hi[11:0];
    w[26:24] = g[2:0];
    w[31:27] = curvature[4:0];
    w[41:32] = threshold[9:0];
    return w;
  endfunction

  function automatic real kernel(input real x);
    real ax;
    real px;
    ax = (x < 0.0) ? -x : x;
    if (TAPS == 2) begin
      return (ax < 1.0) ? 1.0 - ax : 0.0;
    end
    if (TAPS == 4) begin
      if (ax <= 1.0) begin
        return 1.5 * ax * ax * ax - 2.5 * ax * ax + 1.0;
      end
      if (ax < 2.0) begin
        return -0.5 * ax * ax * ax + 2.5 * ax * ax - 4.0 * ax + 2.0;
      end
      return 0.0;
    end
    if (ax < 1.0e-9) begin
      return 1.0;
    end
    if (ax >= 3.0) begin
      return 0.0;
    end
    px = 3.14159265358979 * ax;
    return 3.0 * $sin(px) * $sin(px / 3.0) / (px * px);
  endfunction

  // Row k of a symmetric kernel, 1.0 = 64, each row summing to 64.
  function automatic logic [63:0] kernel_row(input int k);
    logic [63:0] row;
    int tap [TAPS];
    int sum;
    int big;
    real x;
    sum = 0;
    big = 0;
    for (int i = 0; i < TAPS; i++) begin
      x = real'(i - HALF + 1) - real'(k) / 128.0;
      tap[i] = int'($floor(64.0 * kernel(x) + 0.5));
      sum += tap[i];
      if (tap[i] > tap[big]) begin
        big = i;
      end
    end
    tap[big] = tap[big] + 64 - sum;
    row = '0;
    for (int i = 0; i < TAPS; i++) begin
      row[8*i +: 8] = tap[i][7:0];
    end
    return row;
  endfunction

  function automatic logic [63:0] random_row();
    logic [63:0] row;
    row = '0;
    for (int i = 0; i < TAPS; i++) begin
      row[8*i +: 8] = 8'($urandom);
    end
    return row;
  endfunction

  task automatic setup_region(input int r, input int pitch, input logic [63:0] rec);
    ring_write(A_RECIPE + r, rec);
    ring_write(A_PITCH + r, 64'(pitch));
  endtask

  task automatic load_phase(input int pitch, input bit random_taps);
    int k;
    k = (pitch >> 9) & 127;
    if (!coef_known[k]) begin
      ring_write(A_COEF + k, random_taps ? random_row() : kernel_row(k));
    end
  endtask

  function automatic int to_fixed(input real pitch);
    return int'($floor(pitch * 65536.0 + 0.5));
  endfunction

  // Selects a region and starts a row after the lead time, then waits for the load to show.
  task automatic switch_region(input int r, input int beats);
    pulse_select(r);
    core_idle(LEAD + 2);
    drive_row(beats, 0, 1);
  endtask
