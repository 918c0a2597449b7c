  // MEMORY COPIES
  logic [COEF_BITS-1:0] coef_new [128];
  logic [COEF_BITS-1:0] coef_old [128];
  bit coef_known [128];
  bit coef_old_known [128];
  int coef_wr_start [128];
  int coef_wr_done [128];
  logic [63:0] recipe [256];
  bit recipe_known [256];
  int saved_pitch [256];
  bit saved_known [256];

  // CONTROL STATE SEEN BY THE CORE
  int ctrl_trk_en = 0;                        // 0, 1, or 2 while a write is under way
  int ctrl_par_flip = 0;
  int last_disturb = 0;
  int last_trk_on = -1000000;

  // CORE RESET
  bit core_in_reset = 1'b0;
  bit core_reset_seen = 1'b0;
  int core_reset_start = 0;
  int core_reset_end = -1000000;
  bit outputs_judged = 1'b0;
  bit scan_shifted = 1'b0;                    // scan_en was high since the last core reset ended

  // INPUT HISTORY
  bit past_valid [LANES][HIST];
  bit past_sol [LANES][HIST];
  bit past_eol [LANES][HIST];
  logic [23:0] past_data [LANES][HIST];
  int past_set [HIST];
  int past_parity [HIST];

  // ACTIVE VALUES
  int set_pitch [SET_N];
  int set_born [SET_N];
  logic [COEF_BITS-1:0] set_coef [SET_N][CAND_N];
  bit [CAND_N-1:0] set_mask [SET_N];
  bit set_unchecked [SET_N];
  int set_next = 0;
  int set_now = 0;

  // ROWS
  bit row_open [LANES];
  int row_cur [LANES];
  int row_base [LANES][ROW_N];
  int row_bbase [LANES][ROW_N];
  int row_d [LANES][ROW_N];
  int row_b [LANES][ROW_N];
  int row_n [LANES][ROW_N];
  int row_last_vid [LANES][ROW_N];
  bit row_issued [LANES][ROW_N];
  bit row_tent [LANES][ROW_N];
  bit row_dropped [LANES][ROW_N];
  int pix_count [LANES];
  int beat_count [LANES];
  int row_count [LANES];
  logic [11:0] pix_mem [LANES][PIX_N];
  logic [1:0] pix_parity [LANES][PIX_N];
  int beat_cyc [LANES][BEAT_N];

  // DRAIN
  bit drain_active [LANES];
  int drain_row [LANES];
  int drain_pair [LANES];
  int drain_last [LANES];
  int drain_cycle [LANES];
  int drain_set [LANES];

  // EXPECTED RESULT BEATS
  int expect_cycle [LANES][EXP_N];
  int expect_row [LANES][EXP_N];
  int expect_pair [LANES][EXP_N];
  bit expect_triggered [LANES][EXP_N];
  int expect_set [LANES][EXP_N];
  int expect_head [LANES];
  int expect_tail [LANES];

  // STATISTICS
  int beats_checked = 0;
  int refs_checked = 0;
  int latency_max = 0;
  int latency_checked = 0;
  int perr_seen = 0;
  int trk_pulses = 0;
  int steps_checked = 0;
  int steps_taken = 0;

  // TRACKER VIEW
  int e0 = -1;
  int trk_region = 0;
  int trk_pitch = P_RESET_FIX;
  int trk_gen = 0;
  bit tracked_known = 1'b1;
  int tracked_pitch = P_RESET_FIX;
  bit trk_on_since_load = 1'b0;
  bit recipe_active_known = 1'b0;
  logic [63:0] recipe_active = '0;
  int trk_idle_mode = 0;                      // 0 unknown, 1 zeros, 2 holds the last pulse
  int last_pulse_region = 0;
  int last_pulse_pitch = 0;

  // REGION SELECTS
  bit select_pending = 1'b0;
  int select_region = 0;
  int select_early = 0;
  int select_late = 0;
  int select_pitch = -1;
  bit select_recipe_known = 1'b0;
  logic [63:0] select_recipe = '0;
  int load_pulse = -1;
  bit load_maybe = 1'b0;
  int load_region = 0;
  int load_pitch = -1;
  int load_read_from = 0;
  bit load_recipe_known = 1'b0;
  logic [63:0] load_recipe = '0;
  int region_loads = 0;

  // The selects that the waiting one replaced, newest first. The load of one
  // of them may still be held in the lanes when the later selects come too
  // late for the next row start.
  localparam int PRIORS = 4;
  int prior_n = 0;
  int prior_region [PRIORS];
  int prior_early [PRIORS];
  int prior_late [PRIORS];
  int prior_pitch [PRIORS];
  bit prior_recipe_known [PRIORS];
  logic [63:0] prior_recipe [PRIORS];
  bit prior_newer [PRIORS];
  bit load_either = 1'b0;                     // the row start takes the waiting select or a prior one
  int alt_n = 0;
  int alt_region [PRIORS];
  int alt_pitch [PRIORS];
  int alt_read_from [PRIORS];
  bit alt_recipe_known [PRIORS];
  logic [63:0] alt_recipe [PRIORS];
  bit alt_newer [PRIORS];

  // WRITE BACK
  // A select writes the tracked pitch back unless the ring has written that
  // saved pitch since the tracker read it.
  bit active_newer = 1'b0;
  bit select_newer = 1'b0;
  bit load_newer = 1'b0;
  int load_start = -1000000;                  // last row start with a select waiting
  bit load_start_sure = 1'b0;
  int sample_row_start = -1;
  int sample_select [2];

  // EPOCH SUMS
  longint epoch_lo [4];
  longint epoch_mid [4];
  longint epoch_hi [4];
  int epoch_count [4];
  int epoch_pitch [4];
  int pred [4];                               // -1 no step, -2 not computed
  bit pred_clamped [4];                       // the predicted step was clamped to the recipe's range
  int epoch_perr [4][LANES];                  // a result beat of the epoch had res_perr, three-valued

  initial begin
    for (int k = 0; k < 128; k++) begin
      coef_new[k] = '0;
      coef_old[k] = '0;
      coef_known[k] = 1'b0;
      coef_old_known[k] = 1'b0;
      coef_wr_start[k] = -1000000;
      coef_wr_done[k] = -1000000;
    end
    for (int r = 0; r < 256; r++) begin
      recipe[r] = '0;
      recipe_known[r] = 1'b0;
      saved_pitch[r] = 0;
      saved_known[r] = 1'b0;
    end
    sample_select[0] = -1;
    sample_select[1] = -1;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < HIST; i++) begin
        past_valid[l][i] = 1'b0;
        past_sol[l][i] = 1'b0;
        past_eol[l][i] = 1'b0;
        past_data[l][i] = '0;
      end
      for (int i = 0; i < PIX_N; i++) begin
        pix_mem[l][i] = '0;
        pix_parity[l][i] = 2'd0;
      end
      for (int i = 0; i < BEAT_N; i++) begin
        beat_cyc[l][i] = 0;
      end
      for (int i = 0; i < ROW_N; i++) begin
        row_base[l][i] = 0;
        row_bbase[l][i] = 0;
        row_d[l][i] = 0;
        row_b[l][i] = 0;
        row_n[l][i] = 0;
        row_last_vid[l][i] = 0;
        row_issued[l][i] = 1'b0;
        row_tent[l][i] = 1'b0;
        row_dropped[l][i] = 1'b0;
      end
      for (int i = 0; i < EXP_N; i++) begin
        expect_cycle[l][i] = 0;
        expect_row[l][i] = 0;
        expect_pair[l][i] = 0;
        expect_triggered[l][i] = 1'b0;
        expect_set[l][i] = 0;
      end
      row_open[l] = 1'b0;
      row_cur[l] = 0;
      pix_count[l] = 0;
      beat_count[l] = 0;
      row_count[l] = 0;
      drain_active[l] = 1'b0;
      drain_row[l] = 0;
      drain_pair[l] = 0;
      drain_last[l] = 0;
      drain_cycle[l] = 0;
      drain_set[l] = 0;
      expect_head[l] = 0;
      expect_tail[l] = 0;
    end
    for (int i = 0; i < HIST; i++) begin
      past_set[i] = 0;
      past_parity[i] = 0;
    end
    for (int v = 0; v < SET_N; v++) begin
      set_pitch[v] = 0;
      set_born[v] = 0;
      set_mask[v] = '0;
      set_unchecked[v] = 1'b1;
      for (int i = 0; i < CAND_N; i++) begin
        set_coef[v][i] = '0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      epoch_lo[i] = 0;
      epoch_mid[i] = 0;
      epoch_hi[i] = 0;
      epoch_count[i] = 0;
      epoch_pitch[i] = 0;
      pred[i] = -2;
      pred_clamped[i] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        epoch_perr[i][l] = 0;
      end
    end
  end

  // HELPERS
  function automatic int beats_of_delay(input int d);
    return (d + REACH + HALF + 1) / 2;
  endfunction

  function automatic logic [COEF_BITS-1:0] unit_row();
    logic [COEF_BITS-1:0] row;
    row = '0;
    row[8*(HALF-1) +: 8] = 8'd64;
    return row;
  endfunction

  // The highest pitch is taken within 16 to 2048, the lowest within 16 and the highest.
  function automatic int recipe_high(input logic [63:0] rec);
    int hi;
    hi = int'(rec[23:12]);
    if (hi < P_MIN) begin
      hi = P_MIN;
    end
    if (hi > P_MAX) begin
      hi = P_MAX;
    end
    return hi;
  endfunction

  function automatic int recipe_low(input logic [63:0] rec);
    int lo;
    lo = int'(rec[11:0]);
    if (lo < P_MIN) begin
      lo = P_MIN;
    end
    if (lo > recipe_high(rec)) begin
      lo = recipe_high(rec);
    end
    return lo;
  endfunction

  function automatic int clamp_pitch(input int pitch, input logic [63:0] rec);
    int lo;
    int hi;
    lo = recipe_low(rec) << 16;
    hi = recipe_high(rec) << 16;
    if (pitch < lo) begin
      return lo;
    end
    if (pitch > hi) begin
      return hi;
    end
    return pitch;
  endfunction

  function automatic string fixed_str(input int pitch);
    return $sformatf("%0d+%0d/65536", pitch >>> 16, pitch & 16'hffff);
  endfunction

  task automatic disturb();
    if (cycle > last_disturb) begin
      last_disturb = cycle;
    end
  endtask

  // VALUE SETS
  task automatic set_make(input int pitch, output int vid);
    set_next = (set_next + 1) % SET_N;
    vid = set_next;
    set_pitch[vid] = pitch;
    set_born[vid] = cycle;
    set_mask[vid] = '0;
    set_unchecked[vid] = 1'b0;
  endtask

  task automatic set_add(input int vid, input logic [COEF_BITS-1:0] row);
    for (int i = 0; i < CAND_N; i++) begin
      if (set_mask[vid][i] && set_coef[vid][i] == row) begin
        return;
      end
    end
    for (int i = 0; i < CAND_N; i++) begin
      if (!set_mask[vid][i]) begin
        set_coef[vid][i] = row;
        set_mask[vid][i] = 1'b1;
        return;
      end
    end
    set_unchecked[vid] = 1'b1;
  endtask

  // Adds the versions of table row k that a read in [from, to] can have seen.
  task automatic set_add_table(input int vid, input int k, input int from, input int to);
    if (!coef_known[k]) begin
      set_unchecked[vid] = 1'b1;
      return;
    end
    if (coef_wr_done[k] < from) begin
      set_add(vid, coef_new[k]);
    end else if (coef_wr_start[k] > to) begin
      if (coef_old_known[k]) begin
        set_add(vid, coef_old[k]);
      end else begin
        set_unchecked[vid] = 1'b1;
      end
    end else begin
      set_add(vid, coef_new[k]);
      if (coef_old_known[k]) begin
        set_add(vid, coef_old[k]);
      end else begin
        set_unchecked[vid] = 1'b1;
      end
    end
  endtask

  // FLUSH ON CORE RESET
  task automatic core_flush();
    int v;
    for (int l = 0; l < LANES; l++) begin
      row_open[l] = 1'b0;
      drain_active[l] = 1'b0;
      expect_head[l] = expect_tail[l];
      for (int i = 0; i < HIST; i++) begin
        past_valid[l][i] = 1'b0;
      end
    end
    set_make(P_RESET_FIX, v);
    set_add(v, unit_row());
    set_now = v;
    for (int i = 0; i < HIST; i++) begin
      past_set[i] = v;
    end
    e0 = -1;
    trk_region = 0;
    trk_pitch = P_RESET_FIX;
    trk_gen = 0;
    tracked_known = 1'b1;
    tracked_pitch = P_RESET_FIX;
    trk_on_since_load = 1'b0;
    recipe_active_known = 1'b0;
    select_pending = 1'b0;
    load_pulse = -1;
    load_maybe = 1'b0;
    prior_n = 0;
    load_either = 1'b0;
    active_newer = 1'b0;
    select_newer = 1'b0;
    load_start = -1000000;
    ctrl_trk_en = 0;
    ctrl_par_flip = 0;
    for (int i = 0; i < 4; i++) begin
      pred[i] = -2;
      for (int l = 0; l < LANES; l++) begin
        epoch_perr[i][l] = 0;
      end
    end
    tstat_flush();
    disturb();
  endtask

  // CORE MONITOR
  always @(posedge clk) begin
    core_step();
  end

  task automatic core_step();
    int c;
    int h;
    c = cycle;
    h = c % HIST;

    if (rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_seen = 1'b1;
        core_reset_start = c;
        core_flush();
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_reset_end = c;
      scan_shifted = 1'b0;
    end
    if (scan_en === 1'b1) begin
      scan_shifted = 1'b1;
    end
    outputs_judged = core_reset_seen && (c >= core_reset_start + QUIET) && !scan_shifted;
    if (ctrl_trk_en == 2 || select_pending) begin
      disturb();
    end
    if (ctrl_trk_en != 0) begin
      trk_on_since_load = 1'b1;
      last_trk_on = c;
    end

    // SAMPLE
    for (int l = 0; l < LANES; l++) begin
      past_valid[l][h] = !core_in_reset && (in_valid[l] == 1'b1);
      past_sol[l][h] = in_sol[l];
      past_eol[l][h] = in_eol[l];
      past_data[l][h] = in_data[l];
    end
    past_set[h] = set_now;
    past_parity[h] = ctrl_par_flip;
    if (!core_in_reset && c >= core_reset_end + DROP_WINDOW) begin
      sample_region(c);
    end

    // CHECK
    check_unknown();
    check_trk(c);
    tstat_step(c);
    for (int l = 0; l < LANES; l++) begin
      check_lane(l, c);
    end
    files_step(c);
    gate_step(c);

    // PROCESS THE BEATS OF TWO CYCLES AGO
    if (c >= 2) begin
      process_cycle(c - 2);
    end

    cycle = c + 1;
  endtask

  task automatic check_unknown();
    if (!outputs_judged) begin
      return;
    end
    if ($isunknown(res_valid) || $isunknown(res_sol) || $isunknown(res_eol) || $isunknown(res_perr)) begin
      fail("result control output is unknown");
    end
    if ($isunknown(res_prev_ok) || $isunknown(res_next_ok) || $isunknown(res_data)) begin
      fail("result flag or data output is unknown");
    end
    if ($isunknown(res_trk_valid) || $isunknown(res_trk_region) || $isunknown(res_trk_pitch)) begin
      fail("tracker status output is unknown");
    end
    if ($isunknown(scan_out)) begin
      fail("scan_out is unknown");
    end
  endtask

  // REGION SELECTS AND ROW STARTS AT THE PORTS
  task automatic sample_region(input int c);
    bit row_start;
    row_start = (in_valid[1] == 1'b1) && (in_sol[1] == 1'b1);
    if (row_start) begin
      sample_row_start = c;
    end
    if (row_start && select_pending && c > select_early) begin
      load_either = 1'b0;
      load_start = c;
      load_start_sure = 1'b0;
      load_region = select_region;
      load_pitch = select_pitch;
      load_read_from = select_early;
      load_recipe_known = select_recipe_known;
      load_recipe = select_recipe;
      load_newer = select_newer;
      if (c >= select_late + LEAD) begin
        load_pulse = c + K_TRK;
        load_maybe = 1'b0;
        load_start_sure = 1'b1;
        select_pending = 1'b0;
        disturb();
      end else if (prior_held(c) >= 0) begin
        // A prior load is held, so this row start takes the waiting select
        // or one of the priors from the newest back to the first that came
        // LEAD cycles before it, and the pulse tells which.
        load_pulse = c + K_TRK;
        load_maybe = 1'b0;
        load_either = 1'b1;
        alt_n = prior_held(c) + 1;
        for (int i = 0; i < alt_n; i++) begin
          alt_region[i] = prior_region[i];
          alt_pitch[i] = prior_pitch[i];
          alt_read_from[i] = prior_early[i];
          alt_recipe_known[i] = prior_recipe_known[i];
          alt_recipe[i] = prior_recipe[i];
          alt_newer[i] = prior_newer[i];
        end
        disturb();
      end else begin
        load_pulse = c + K_TRK;
        load_maybe = 1'b1;
        disturb();
      end
      prior_n = 0;
    end
    if (in_rgn_valid == 1'b1) begin
      sample_select[1] = sample_select[0];
      sample_select[0] = c;
      select_write_back(c);
      select_begin(int'(in_rgn_id), c, c);
      tstat_select(c, c);
    end
  endtask

  // Up to K_TRK cycles after a row start that takes a region load, the
  // tracker already holds the loaded values, so a select writes back the
  // loaded pitch to the loaded region.
  task automatic select_write_back(input int c);
    if (c <= load_start + K_TRK) begin
      if (!load_start_sure) begin
        saved_known[trk_region] = 1'b0;
        saved_known[load_region] = 1'b0;
        if (load_either) begin
          for (int i = 0; i < alt_n; i++) begin
            saved_known[alt_region[i]] = 1'b0;
          end
        end
      end else if (!load_newer) begin
        saved_pitch[load_region] = load_pitch;
        saved_known[load_region] = (load_pitch >= 0);
      end
    end else if (!active_newer) begin
      if (tracked_known && !trk_on_since_load) begin
        saved_pitch[trk_region] = tracked_pitch;
        saved_known[trk_region] = 1'b1;
      end else begin
        saved_known[trk_region] = 1'b0;
      end
    end
  endtask

  // Index of the newest prior select that came LEAD cycles before row start c, or -1.
  function automatic int prior_held(input int c);
    for (int i = 0; i < prior_n; i++) begin
      if (c >= prior_late[i] + LEAD) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic select_begin(input int id, input int early, input int late);
    if (select_pending) begin
      for (int i = PRIORS - 1; i > 0; i--) begin
        prior_region[i] = prior_region[i - 1];
        prior_early[i] = prior_early[i - 1];
        prior_late[i] = prior_late[i - 1];
        prior_pitch[i] = prior_pitch[i - 1];
        prior_recipe_known[i] = prior_recipe_known[i - 1];
        prior_recipe[i] = prior_recipe[i - 1];
        prior_newer[i] = prior_newer[i - 1];
      end
      prior_n = (prior_n < PRIORS) ? prior_n + 1 : PRIORS;
      prior_region[0] = select_region;
      prior_early[0] = select_early;
      prior_late[0] = select_late;
      prior_pitch[0] = select_pitch;
      prior_recipe_known[0] = select_recipe_known;
      prior_recipe[0] = select_recipe;
      prior_newer[0] = select_newer;
    end
    select_newer = 1'b0;
    select_pending = 1'b1;
    select_region = id;
    select_early = early;
    select_late = late;
    select_recipe_known = recipe_known[id];
    select_recipe = recipe[id];
    if (saved_known[id] && recipe_known[id]) begin
      select_pitch = clamp_pitch(saved_pitch[id], recipe[id]);
    end else begin
      select_pitch = -1;
    end
    disturb();
  endtask

  // TRACKER STATUS OUTPUT
  task automatic check_trk(input int c);
    bit epoch_due;
    bit rl_due;
    bit is_rl;
    bit prior_taken;
    int taken;
    int pitch;
    int region;
    int v;
    int k;
    int m;
    int expect_pitch;
    if (!outputs_judged) begin
      return;
    end
    if (core_in_reset) begin
      if (res_trk_valid == 1'b1) begin
        fail("res_trk_valid during core reset");
      end
      return;
    end
    epoch_due = (e0 >= 0) && (c >= e0 + K_TRK) && ((c - e0 - K_TRK) % EPOCH == 0);
    rl_due = (c == load_pulse) && !load_maybe;
    pitch = int'(res_trk_pitch);
    region = int'(res_trk_region);

    if (res_trk_valid != 1'b1) begin
      if (epoch_due) begin
        fail($sformatf("no res_trk_valid at the epoch pulse, epoch reference %0d", e0));
      end
      if (rl_due) begin
        fail($sformatf("no res_trk_valid %0d cycles after the row start that takes region %0d", K_TRK, load_region));
        load_pulse = -1;
      end
      if (c == load_pulse && load_maybe) begin
        load_pulse = -1;
      end
      check_trk_idle(region, pitch);
      return;
    end

    trk_pulses++;
    if (e0 < 0 && !rl_due && !(c == load_pulse)) begin
      e0 = c - K_TRK;
      epoch_due = 1'b1;
    end
    is_rl = rl_due;
    if (c == load_pulse && load_maybe) begin
      if (!epoch_due || region != trk_region || pitch != trk_pitch) begin
        is_rl = 1'b1;
        select_pending = 1'b0;
      end
    end
    prior_taken = 1'b0;
    if (is_rl && load_either) begin
      taken = -1;
      if (region != load_region || (load_pitch >= 0 && pitch != load_pitch)) begin
        for (int i = 0; i < alt_n && taken < 0; i++) begin
          if (region == alt_region[i] && (alt_pitch[i] < 0 || pitch == alt_pitch[i])) begin
            taken = i;
          end
        end
      end
      prior_taken = (taken >= 0);
      if (prior_taken) begin
        load_region = alt_region[taken];
        load_pitch = alt_pitch[taken];
        load_read_from = alt_read_from[taken];
        load_recipe_known = alt_recipe_known[taken];
        load_recipe = alt_recipe[taken];
        load_newer = alt_newer[taken];
      end else begin
        select_pending = 1'b0;
      end
      load_start_sure = 1'b1;
      load_either = 1'b0;
    end
    if (is_rl) begin
      gate_region_load(c - K_TRK, 1'b1);
      tstat_region_load(c - K_TRK, 1'b1, pitch);
      if (prior_taken) begin
        tstat_select(select_early, select_late);
      end
    end else if (c == load_pulse && load_maybe) begin
      gate_region_load(c - K_TRK, 1'b0);
      tstat_region_load(c - K_TRK, 1'b0, pitch);
    end
    if (!epoch_due && !is_rl) begin
      fail($sformatf("res_trk_valid at no epoch pulse and no region load (region %0d pitch %s)", region, fixed_str(pitch)));
    end

    if (is_rl) begin
      load_pulse = -1;
      active_newer = load_newer;
      if (region != load_region) begin
        fail($sformatf("region load shows region %0d, selected %0d", region, load_region));
      end
      if (load_pitch >= 0 && pitch != load_pitch) begin
        fail($sformatf("region %0d loaded pitch %s, expected %s", load_region, fixed_str(pitch), fixed_str(load_pitch)));
      end
      if (load_recipe_known && pitch != clamp_pitch(pitch, load_recipe)) begin
        fail($sformatf("region %0d loaded pitch %s outside its recipe range", load_region, fixed_str(pitch)));
      end
      recipe_active_known = load_recipe_known;
      recipe_active = load_recipe;
      trk_gen = (trk_gen + 1) % 4;
      region_loads++;
      tracked_known = 1'b1;
      tracked_pitch = pitch;
      trk_on_since_load = (ctrl_trk_en != 0);
      set_make(pitch, v);
      k = (pitch >> 9) & 127;
      set_add_table(v, k, load_read_from, c);
      set_now = v;
      for (int i = 0; i <= K_TRK; i++) begin
        past_set[(c - i) % HIST] = v;
      end
      disturb();
    end else begin
      if (region != trk_region) begin
        fail($sformatf("epoch pulse changed the region from %0d to %0d", trk_region, region));
      end
      m = (c - K_TRK - e0) / EPOCH;
      expect_pitch = -1;
      if (ctrl_trk_en == 0 && last_trk_on < c - 3 * EPOCH) begin
        expect_pitch = trk_pitch;
      end else if (ctrl_trk_en == 1 && m >= 2 && last_disturb < e0 + (m - 2) * EPOCH - 2 && recipe_active_known && pred[m % 4] != -2 &&
                   perr_barred(e0 + (m - 1) * EPOCH) != 2) begin
        steps_checked++;
        if (pred[m % 4] == -1 || perr_barred(e0 + (m - 1) * EPOCH) == 1) begin
          expect_pitch = trk_pitch;
        end else begin
          expect_pitch = pred[m % 4];
          steps_taken++;
        end
      end
      if (verbose) begin
        $display("pulse %0d epoch %0d: pitch %s expected %s (trk_en %0d, clean %0b, pred %0d)", c, m, fixed_str(pitch),
                 fixed_str(expect_pitch), ctrl_trk_en, last_disturb < e0 + (m - 2) * EPOCH - 2, pred[m % 4]);
      end
      if (expect_pitch >= 0 && pitch != expect_pitch) begin
        fail($sformatf("epoch pulse pitch %s, expected %s (previous %s)", fixed_str(pitch), fixed_str(expect_pitch), fixed_str(trk_pitch)));
      end
      if (recipe_active_known && pitch != clamp_pitch(pitch, recipe_active)) begin
        fail($sformatf("tracked pitch %s outside the recipe range", fixed_str(pitch)));
      end
      if (pitch != trk_pitch || (ctrl_trk_en != 0 && coef_wr_start[(pitch >> 9) & 127] > set_born[set_now])) begin
        set_make(pitch, v);
        k = (pitch >> 9) & 127;
        set_add_table(v, k, c - K_TRK - EPOCH - 24, c);
        if (pitch == trk_pitch) begin
          for (int i = 0; i < CAND_N; i++) begin
            if (set_mask[set_now][i]) begin
              set_add(v, set_coef[set_now][i]);
            end
          end
          if (set_unchecked[set_now]) begin
            set_unchecked[v] = 1'b1;
          end
        end
        set_now = v;
        for (int i = 0; i <= K_TRK; i++) begin
          past_set[(c - i) % HIST] = v;
        end
      end
      if (pitch != trk_pitch) begin
        tracked_pitch = pitch;
      end
    end
    trk_region = region;
    trk_pitch = pitch;
    last_pulse_region = region;
    last_pulse_pitch = pitch;
  endtask

  task automatic check_trk_idle(input int region, input int pitch);
    if (e0 < 0 || trk_pulses == 0) begin
      return;
    end
    if (trk_idle_mode == 0) begin
      if (region == 0 && pitch == 0) begin
        trk_idle_mode = 1;
      end else if (region == last_pulse_region && pitch == last_pulse_pitch) begin
        trk_idle_mode = 2;
      end else begin
        fail($sformatf("res_trk_region/pitch (%0d, %h) between pulses are neither 0 nor the last pulse", region, pitch));
        trk_idle_mode = 1;
      end
    end else if (trk_idle_mode == 1) begin
      if (region != 0 || pitch != 0) begin
        fail($sformatf("res_trk_region/pitch (%0d, %h) between pulses are not 0", region, pitch));
      end
    end else begin
      if (region != last_pulse_region || pitch != last_pulse_pitch) begin
        fail($sformatf("res_trk_region/pitch (%0d, %h) between pulses do not hold the last pulse", region, pitch));
      end
    end
  endtask

  // LANE PROCESSING
  task automatic process_cycle(input int c);
    int h;
    int n;
    int v;
    h = c % HIST;
    v = past_set[h];
    if (e0 >= 0 && c >= e0 && (c - e0) % EPOCH == 0) begin
      n = (c - e0) / EPOCH;
      epoch_lo[n % 4] = 0;
      epoch_mid[n % 4] = 0;
      epoch_hi[n % 4] = 0;
      epoch_count[n % 4] = 0;
      epoch_pitch[n % 4] = set_pitch[v];
      pred[(n + 2) % 4] = -2;
      for (int l = 0; l < LANES; l++) begin
        epoch_perr[n % 4][l] = 0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      process_lane(l, c, v, past_parity[h]);
    end
    if (e0 >= 0 && c >= e0 && (c - e0) % EPOCH == EPOCH - 1) begin
      n = (c - e0) / EPOCH;
      pred[(n + 2) % 4] = newton(n);
    end
  endtask

  task automatic process_lane(input int l, input int c, input int v, input int par);
    int h;
    int id;
    int slot;
    int b;
    int idx;
    bit trig_now;
    h = c % HIST;
    trig_now = 1'b0;
    if (past_valid[l][h]) begin
      if (past_sol[l][h]) begin
        if (row_open[l]) begin
          end_row(l, c);
        end
        open_row(l, c, v);
      end
      if (row_open[l]) begin
        id = row_cur[l];
        slot = id % ROW_N;
        b = row_n[l][slot];
        idx = (row_base[l][slot] + 2 * b) % PIX_N;
        pix_mem[l][idx] = past_data[l][h][11:0];
        pix_mem[l][(idx + 1) % PIX_N] = past_data[l][h][23:12];
        pix_parity[l][idx] = (b % 2 == 0) ? par[1:0] : 2'd0;
        pix_parity[l][(idx + 1) % PIX_N] = 2'd0;
        beat_cyc[l][(row_bbase[l][slot] + b) % BEAT_N] = c;
        row_n[l][slot] = b + 1;
        row_last_vid[l][slot] = v;
        pix_count[l] = pix_count[l] + 2;
        beat_count[l] = beat_count[l] + 1;
        if (b >= row_b[l][slot]) begin
          issue(l, id, b - row_b[l][slot], 1'b1, v, c);
          trig_now = 1'b1;
        end
      end
    end
    if (drain_active[l] && drain_cycle[l] == c && !trig_now) begin
      issue(l, drain_row[l], drain_pair[l], 1'b0, drain_set[l], c);
      drain_pair[l] = drain_pair[l] + 1;
      drain_cycle[l] = drain_cycle[l] + 1;
      if (drain_pair[l] > drain_last[l]) begin
        drain_active[l] = 1'b0;
      end
    end else if (drain_active[l] && drain_cycle[l] == c) begin
      drain_active[l] = 1'b0;
    end
    if (past_valid[l][h] && row_open[l] && past_eol[l][h]) begin
      end_row(l, c + 1);
    end
  endtask

  task automatic open_row(input int l, input int c, input int v);
    int id;
    int slot;
    row_count[l] = row_count[l] + 1;
    id = row_count[l];
    slot = id % ROW_N;
    row_cur[l] = id;
    row_open[l] = 1'b1;
    row_base[l][slot] = pix_count[l];
    row_bbase[l][slot] = beat_count[l];
    row_d[l][slot] = set_pitch[v] >>> 16;
    row_b[l][slot] = beats_of_delay(set_pitch[v] >>> 16);
    row_n[l][slot] = 0;
    row_last_vid[l][slot] = v;
    row_issued[l][slot] = 1'b0;
    row_tent[l][slot] = (c >= core_reset_end + DROP_WINDOW) && (c < core_reset_end + FIRST_WINDOW);
    row_dropped[l][slot] = (c < core_reset_end + DROP_WINDOW);
  endtask

  // Ends the open row. Its undrained pairs are issued one a cycle from cycle start on.
  task automatic end_row(input int l, input int start);
    int id;
    int slot;
    int ntrig;
    id = row_cur[l];
    slot = id % ROW_N;
    ntrig = row_n[l][slot] - row_b[l][slot];
    if (ntrig < 0) begin
      ntrig = 0;
    end
    if (ntrig < row_n[l][slot]) begin
      drain_active[l] = 1'b1;
      drain_row[l] = id;
      drain_pair[l] = ntrig;
      drain_last[l] = row_n[l][slot] - 1;
      drain_cycle[l] = start;
      drain_set[l] = row_last_vid[l][slot];
    end
    row_open[l] = 1'b0;
  endtask

  function automatic int pix_at(input int l, input int slot, input int m);
    return int'(pix_mem[l][(row_base[l][slot] + m) % PIX_N]);
  endfunction

  task automatic issue(input int l, input int id, input int j, input bit trig, input int v, input int c);
    int slot;
    int t;
    int p;
    int d;
    int centre;
    int m;
    int x;
    int n;
    int lat;
    int bi;
    int bc;
    slot = id % ROW_N;
    if (row_dropped[l][slot]) begin
      return;
    end
    if (!row_issued[l][slot]) begin
      row_issued[l][slot] = 1'b1;
      if (drain_active[l] && drain_row[l] != id) begin
        drain_active[l] = 1'b0;
      end
    end
    t = expect_tail[l];
    if ((t + 1) % EXP_N == expect_head[l]) begin
      fail("bench expectation queue overflow");
      return;
    end
    expect_cycle[l][t] = c + L_OUT;
    expect_row[l][t] = id;
    expect_pair[l][t] = j;
    expect_triggered[l][t] = trig;
    expect_set[l][t] = v;
    expect_tail[l] = (t + 1) % EXP_N;

    p = set_pitch[v] >>> 16;
    d = row_d[l][slot];
    if (!trig || p < d - REACH || p > d + REACH) begin
      return;
    end

    // CORRELATOR
    if (e0 >= 0 && c >= e0) begin
      n = ((c - e0) / EPOCH) % 4;
      centre = p + ((set_pitch[v] >> 15) & 1);
      for (int i = 0; i < 2; i++) begin
        m = 2 * j + i;
        x = pix_at(l, slot, m);
        epoch_lo[n] += longint'(x) * longint'(pix_at(l, slot, m + centre - 1));
        epoch_mid[n] += longint'(x) * longint'(pix_at(l, slot, m + centre));
        epoch_hi[n] += longint'(x) * longint'(pix_at(l, slot, m + centre + 1));
      end
      epoch_count[n] += 2;
    end

    // LATENCY ON A GAPLESS STREAM
    if (p == d) begin
      for (int i = 0; i < 2; i++) begin
        m = 2 * j + i;
        bi = (m + p) / 2;
        bc = beat_cyc[l][(row_bbase[l][slot] + bi) % BEAT_N];
        if (c - bc == j + row_b[l][slot] - bi) begin
          lat = c + L_OUT - bc;
          latency_checked++;
          if (lat > latency_max) begin
            latency_max = lat;
          end
          if (lat > 11) begin
            fail($sformatf("lane %0d pixel %0d leaves %0d cycles after pixel %0d arrived, over 11", l, m, lat, m + p));
          end
        end
      end
    end
  endtask

  // REFERENCES
  function automatic int sat12(input int s);
    int r;
    r = (s + 32) >>> 6;
    if (r < 0) begin
      return 0;
    end
    if (r > 4095) begin
      return 4095;
    end
    return r;
  endfunction

  function automatic int ref_next(input int l, input int slot, input int m, input int p, input logic [COEF_BITS-1:0] row);
    int s;
    s = 0;
    for (int i = 0; i < TAPS; i++) begin
      s += int'($signed(row[8*i +: 8])) * pix_at(l, slot, m + p - HALF + 1 + i);
    end
    return sat12(s);
  endfunction

  function automatic int ref_prev(input int l, input int slot, input int m, input int p, input logic [COEF_BITS-1:0] row);
    int s;
    s = 0;
    for (int i = 0; i < TAPS; i++) begin
      s += int'($signed(row[8*(TAPS-1-i) +: 8])) * pix_at(l, slot, m - p - HALF + i);
    end
    return sat12(s);
  endfunction

  function automatic string where(input int l, input int id, input int j, input int d, input int p, input bit trig);
    return $sformatf("lane %0d row %0d pair %0d (D %0d, P %0d, %s)", l, id, j, d, p, trig ? "triggered" : "drained");
  endfunction

  // The dump of an epoch carries a parity error when one of its result beats does.
  task automatic perr_note(input int l, input int c, input int value);
    int n;
    if (e0 < 0 || c - L_OUT < e0) begin
      return;
    end
    n = (c - L_OUT - e0) / EPOCH;
    epoch_perr[n % 4][l] = or3(epoch_perr[n % 4][l], value);
  endtask

  // RESULT PORTS OF ONE LANE
  task automatic check_lane(input int l, input int c);
    int hd;
    int id;
    int slot;
    int j;
    int v;
    int p;
    int d;
    int m;
    bit trig;
    bit inreach;
    bit [1:0] pok;
    bit [1:0] nok;
    bit exp_sol;
    bit exp_eol;
    int par_state;
    bit exp_perr;
    bit perr_unknown;
    bit [CAND_N-1:0] match;
    int pr [2];
    int nx [2];
    int got_pix0;
    int got_pix1;
    int got_prev [2];
    int got_next [2];
    if (!outputs_judged) begin
      if (!core_in_reset) begin
        perr_note(l, c, 2);
      end
      return;
    end
    hd = expect_head[l];
    if (hd != expect_tail[l] && expect_cycle[l][hd] < c) begin
      fail($sformatf("bench lost an expected beat of lane %0d at cycle %0d", l, expect_cycle[l][hd]));
      expect_head[l] = (hd + 1) % EXP_N;
      return;
    end
    if (hd != expect_tail[l] && expect_cycle[l][hd] == c && row_tent[l][expect_row[l][hd] % ROW_N]) begin
      slot = expect_row[l][hd] % ROW_N;
      row_tent[l][slot] = 1'b0;
      if (res_valid[l] != 1'b1) begin
        row_dropped[l][slot] = 1'b1;
        while (expect_head[l] != expect_tail[l] && expect_row[l][expect_head[l]] == expect_row[l][hd]) begin
          expect_head[l] = (expect_head[l] + 1) % EXP_N;
        end
        if (drain_active[l] && drain_row[l] == expect_row[l][hd]) begin
          drain_active[l] = 1'b0;
        end
        hd = expect_head[l];
      end
    end
    if (hd == expect_tail[l] || expect_cycle[l][hd] != c) begin
      if (res_valid[l] != 1'b0 || res_sol[l] != 1'b0 || res_eol[l] != 1'b0 || res_perr[l] != 1'b0 ||
          res_prev_ok[l] != 2'b00 || res_next_ok[l] != 2'b00 || res_data[l] != '0) begin
        fail($sformatf("lane %0d: no beat expected, seen valid %0b sol %0b eol %0b perr %0b ok %b/%b data %h",
                       l, res_valid[l], res_sol[l], res_eol[l], res_perr[l], res_prev_ok[l], res_next_ok[l], res_data[l]));
      end
      return;
    end

    // EXPECTED BEAT
    expect_head[l] = (hd + 1) % EXP_N;
    id = expect_row[l][hd];
    slot = id % ROW_N;
    j = expect_pair[l][hd];
    trig = expect_triggered[l][hd];
    v = expect_set[l][hd];
    p = set_pitch[v] >>> 16;
    d = row_d[l][slot];
    inreach = (p >= d - REACH) && (p <= d + REACH);
    for (int i = 0; i < 2; i++) begin
      m = 2 * j + i;
      nok[i] = trig && inreach;
      pok[i] = inreach && (m >= p + HALF);
    end
    exp_sol = (j == 0);
    exp_eol = !trig && (j == row_n[l][slot] - 1);
    exp_perr = 1'b0;
    perr_unknown = 1'b0;
    for (int i = 0; i < 2; i++) begin
      par_state = int'(pix_parity[l][(row_base[l][slot] + 2 * j + i) % PIX_N]);
      if (par_state == 1) begin
        exp_perr = 1'b1;
      end
      if (par_state == 2) begin
        perr_unknown = 1'b1;
      end
      if (pok[i]) begin
        for (int t = 0; t < TAPS; t++) begin
          par_state = int'(pix_parity[l][(row_base[l][slot] + 2 * j + i - p - HALF + t) % PIX_N]);
          if (par_state == 1) begin
            exp_perr = 1'b1;
          end
          if (par_state == 2) begin
            perr_unknown = 1'b1;
          end
        end
      end
    end
    beats_checked++;

    if (res_valid[l] != 1'b1) begin
      fail($sformatf("%s: expected a result beat, valid is low", where(l, id, j, d, p, trig)));
      return;
    end
    if (res_sol[l] != exp_sol || res_eol[l] != exp_eol) begin
      fail($sformatf("%s: sol/eol %0b%0b, expected %0b%0b", where(l, id, j, d, p, trig), res_sol[l], res_eol[l], exp_sol, exp_eol));
    end
    if (res_next_ok[l] != nok || res_prev_ok[l] != pok) begin
      fail($sformatf("%s: prev_ok %b next_ok %b, expected %b %b", where(l, id, j, d, p, trig), res_prev_ok[l], res_next_ok[l], pok, nok));
    end
    if (!perr_unknown && res_perr[l] != exp_perr) begin
      fail($sformatf("%s: perr %0b, expected %0b", where(l, id, j, d, p, trig), res_perr[l], exp_perr));
    end
    if (res_perr[l] == 1'b1) begin
      perr_seen++;
    end

    // Where the stored parity is not known, the beat itself tells what the lane dumps.
    perr_note(l, c, perr_unknown ? int'(res_perr[l]) : int'(exp_perr));
    got_pix0 = int'(res_data[l][11:0]);
    got_pix1 = int'(res_data[l][23:12]);
    got_prev[0] = int'(res_data[l][35:24]);
    got_prev[1] = int'(res_data[l][47:36]);
    got_next[0] = int'(res_data[l][59:48]);
    got_next[1] = int'(res_data[l][71:60]);
    if (got_pix0 != pix_at(l, slot, 2 * j) || got_pix1 != pix_at(l, slot, 2 * j + 1)) begin
      fail($sformatf("%s: pixels %h %h, expected %h %h", where(l, id, j, d, p, trig), got_pix0, got_pix1,
                     pix_at(l, slot, 2 * j), pix_at(l, slot, 2 * j + 1)));
    end
    for (int i = 0; i < 2; i++) begin
      if (!pok[i] && got_prev[i] != 0) begin
        fail($sformatf("%s: prev%0d is %h with prev_ok low", where(l, id, j, d, p, trig), i, got_prev[i]));
      end
      if (!nok[i] && got_next[i] != 0) begin
        fail($sformatf("%s: next%0d is %h with next_ok low", where(l, id, j, d, p, trig), i, got_next[i]));
      end
    end
    if ((pok == 2'b00 && nok == 2'b00) || set_unchecked[v]) begin
      return;
    end

    // REFERENCES AGAINST EVERY CANDIDATE ROW
    match = '0;
    for (int k = 0; k < CAND_N; k++) begin
      if (set_mask[v][k]) begin
        match[k] = 1'b1;
        for (int i = 0; i < 2; i++) begin
          m = 2 * j + i;
          if (pok[i] && ref_prev(l, slot, m, p, set_coef[v][k]) != got_prev[i]) begin
            match[k] = 1'b0;
          end
          if (nok[i] && ref_next(l, slot, m, p, set_coef[v][k]) != got_next[i]) begin
            match[k] = 1'b0;
          end
        end
      end
    end
    refs_checked++;
    if (match == '0) begin
      for (int k = 0; k < CAND_N; k++) begin
        if (set_mask[v][k]) begin
          for (int i = 0; i < 2; i++) begin
            m = 2 * j + i;
            pr[i] = pok[i] ? ref_prev(l, slot, m, p, set_coef[v][k]) : 0;
            nx[i] = nok[i] ? ref_next(l, slot, m, p, set_coef[v][k]) : 0;
          end
          fail($sformatf("%s: prev %h %h next %h %h, expected prev %h %h next %h %h (row %h, pitch %s)",
                         where(l, id, j, d, p, trig), got_prev[0], got_prev[1], got_next[0], got_next[1],
                         pr[0], pr[1], nx[0], nx[1], set_coef[v][k], fixed_str(set_pitch[v])));
          break;
        end
      end
    end else begin
      set_mask[v] = set_mask[v] & match;
    end
  endtask

  // NEWTON STEP
  function automatic int lzc36(input longint value);
    for (int i = 35; i >= 0; i--) begin
      if (value[i]) begin
        return 35 - i;
      end
    end
    return 36;
  endfunction

  // Returns the pitch that the sums of epoch n give, or -1 when they give no step.
  function automatic int newton(input int n);
    longint sm;
    longint s0;
    longint sp;
    longint numerator;
    longint denominator;
    longint magnitude;
    longint n_top;
    longint d_top;
    int a;
    int centre;
    int g;
    int curvature;
    int threshold;
    int s;
    int qm;
    int q;
    int target;
    int diff;
    int step;
    int slot;
    slot = n % 4;
    sm = epoch_lo[slot];
    s0 = epoch_mid[slot];
    sp = epoch_hi[slot];
    a = epoch_pitch[slot];
    if (!recipe_active_known) begin
      return -2;
    end
    centre = (a >>> 16) + ((a >> 15) & 1);
    g = int'(recipe_active[26:24]);
    curvature = int'(recipe_active[31:27]);
    threshold = int'(recipe_active[41:32]);
    if (epoch_count[slot] < threshold) begin
      return -1;
    end
    numerator = sp - sm;
    denominator = 2 * s0 - sm - sp;
    magnitude = (numerator < 0) ? -numerator : numerator;
    if (s0 >= sm && s0 >= sp) begin
      if (denominator <= 0 || denominator < (s0 >>> curvature)) begin
        return -1;
      end
      s = lzc36(denominator);
      d_top = (denominator << s) >> 24;
      n_top = (magnitude << s) >> 24;
      qm = int'((n_top * 512) / d_top);
      if (qm > 511) begin
        qm = 511;
      end
      q = (numerator < 0) ? -qm : qm;
      target = (centre << 16) + q * 64;
    end else begin
      if (magnitude < (s0 >>> curvature)) begin
        return -1;
      end
      if (sm > s0 && sm >= sp) begin
        target = (centre << 16) - 33 * 1024;
      end else begin
        target = (centre << 16) + 33 * 1024;
      end
    end
    if (verbose) begin
      $display("epoch %0d sums %0d %0d %0d count %0d A %s target %s", n, sm, s0, sp, epoch_count[slot], fixed_str(a), fixed_str(target));
    end
    diff = target - a;
    step = diff >>> g;
    pred_clamped[(n + 2) % 4] = (clamp_pitch(a + step, recipe_active) != a + step);
    return clamp_pitch(a + step, recipe_active);
  endfunction
