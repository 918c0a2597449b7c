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

  // INPUT HISTORY
  bit h_valid [LANES][HIST];
  bit h_sol [LANES][HIST];
  bit h_eol [LANES][HIST];
  logic [23:0] h_data [LANES][HIST];
  int h_vid [HIST];
  int h_par [HIST];

  // ACTIVE VALUES
  int vid_pitch [VID_N];
  int vid_region [VID_N];
  int vid_born [VID_N];
  logic [COEF_BITS-1:0] vid_coef [VID_N][CAND_N];
  bit [CAND_N-1:0] vid_mask [VID_N];
  bit vid_nocheck [VID_N];
  int vid_next = 0;
  int cur_vid = 0;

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
  bit row_ended [LANES][ROW_N];
  int pix_count [LANES];
  int beat_count [LANES];
  int row_count [LANES];
  logic [11:0] pix_mem [LANES][PIX_N];
  logic [1:0] pix_par [LANES][PIX_N];
  int beat_cyc [LANES][BEAT_N];

  // DRAIN
  bit dr_active [LANES];
  int dr_row [LANES];
  int dr_j [LANES];
  int dr_end [LANES];
  int dr_cycle [LANES];
  int dr_vid [LANES];

  // EXPECTED RESULT BEATS
  int ex_cycle [LANES][EXP_N];
  int ex_row [LANES][EXP_N];
  int ex_j [LANES][EXP_N];
  bit ex_trig [LANES][EXP_N];
  int ex_vid [LANES][EXP_N];
  int ex_head [LANES];
  int ex_tail [LANES];

  // STATISTICS
  int beats_checked = 0;
  int refs_checked = 0;
  int lat_max = 0;
  int lat_checked = 0;
  int perr_seen = 0;
  int tp_start = -1;
  int tp_end = -1;
  int tp_beats = 0;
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
  bit rec_known = 1'b0;
  logic [63:0] rec_active = '0;
  int trk_idle_mode = 0;                      // 0 unknown, 1 zeros, 2 holds the last pulse
  int last_pulse_region = 0;
  int last_pulse_pitch = 0;

  // REGION SELECTS
  bit sel_pending = 1'b0;
  int sel_id = 0;
  int sel_early = 0;
  int sel_late = 0;
  int sel_exp_pitch = -1;
  bit sel_rec_known = 1'b0;
  logic [63:0] sel_rec = '0;
  int rl_pulse = -1;
  bit rl_maybe = 1'b0;
  int rl_id = 0;
  int rl_pitch = -1;
  int rl_read_from = 0;
  bit rl_rec_known = 1'b0;
  logic [63:0] rl_rec = '0;
  int region_loads = 0;

  // EPOCH SUMS
  longint ep_lo [4];
  longint ep_mid [4];
  longint ep_hi [4];
  int ep_count [4];
  int ep_a [4];
  int pred [4];                               // -1 no step, -2 not computed
  int pulse_pitch_before = 0;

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
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < HIST; i++) begin
        h_valid[l][i] = 1'b0;
        h_sol[l][i] = 1'b0;
        h_eol[l][i] = 1'b0;
        h_data[l][i] = '0;
      end
      for (int i = 0; i < PIX_N; i++) begin
        pix_mem[l][i] = '0;
        pix_par[l][i] = 2'd0;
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
        row_ended[l][i] = 1'b0;
      end
      for (int i = 0; i < EXP_N; i++) begin
        ex_cycle[l][i] = 0;
        ex_row[l][i] = 0;
        ex_j[l][i] = 0;
        ex_trig[l][i] = 1'b0;
        ex_vid[l][i] = 0;
      end
      row_open[l] = 1'b0;
      row_cur[l] = 0;
      pix_count[l] = 0;
      beat_count[l] = 0;
      row_count[l] = 0;
      dr_active[l] = 1'b0;
      dr_row[l] = 0;
      dr_j[l] = 0;
      dr_end[l] = 0;
      dr_cycle[l] = 0;
      dr_vid[l] = 0;
      ex_head[l] = 0;
      ex_tail[l] = 0;
    end
    for (int i = 0; i < HIST; i++) begin
      h_vid[i] = 0;
      h_par[i] = 0;
    end
    for (int v = 0; v < VID_N; v++) begin
      vid_pitch[v] = 0;
      vid_region[v] = 0;
      vid_born[v] = 0;
      vid_mask[v] = '0;
      vid_nocheck[v] = 1'b1;
      for (int i = 0; i < CAND_N; i++) begin
        vid_coef[v][i] = '0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      ep_lo[i] = 0;
      ep_mid[i] = 0;
      ep_hi[i] = 0;
      ep_count[i] = 0;
      ep_a[i] = 0;
      pred[i] = -2;
    end
  end

  // HELPERS
  function automatic int b_of(input int d);
    return (d + REACH + HALF + 1) / 2;
  endfunction

  function automatic logic [COEF_BITS-1:0] unit_row();
    logic [COEF_BITS-1:0] row;
    row = '0;
    row[8*(HALF-1) +: 8] = 8'd64;
    return row;
  endfunction

  // The highest pitch is taken within 16 to 2048, the lowest within 16 and the highest.
  function automatic int rec_hi(input logic [63:0] rec);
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

  function automatic int rec_lo(input logic [63:0] rec);
    int lo;
    lo = int'(rec[11:0]);
    if (lo < P_MIN) begin
      lo = P_MIN;
    end
    if (lo > rec_hi(rec)) begin
      lo = rec_hi(rec);
    end
    return lo;
  endfunction

  function automatic int clamp_pitch(input int pitch, input logic [63:0] rec);
    int lo;
    int hi;
    lo = rec_lo(rec) << 16;
    hi = rec_hi(rec) << 16;
    if (pitch < lo) begin
      return lo;
    end
    if (pitch > hi) begin
      return hi;
    end
    return pitch;
  endfunction

  function automatic string fix_str(input int pitch);
    return $sformatf("%0d+%0d/65536", pitch >>> 16, pitch & 16'hffff);
  endfunction

  task automatic disturb();
    if (cyc > last_disturb) begin
      last_disturb = cyc;
    end
  endtask

  // VALUE SETS
  task automatic vid_make(input int pitch, input int region, output int vid);
    vid_next = (vid_next + 1) % VID_N;
    vid = vid_next;
    vid_pitch[vid] = pitch;
    vid_region[vid] = region;
    vid_born[vid] = cyc;
    vid_mask[vid] = '0;
    vid_nocheck[vid] = 1'b0;
  endtask

  task automatic vid_add(input int vid, input logic [COEF_BITS-1:0] row);
    for (int i = 0; i < CAND_N; i++) begin
      if (vid_mask[vid][i] && vid_coef[vid][i] == row) begin
        return;
      end
    end
    for (int i = 0; i < CAND_N; i++) begin
      if (!vid_mask[vid][i]) begin
        vid_coef[vid][i] = row;
        vid_mask[vid][i] = 1'b1;
        return;
      end
    end
    vid_nocheck[vid] = 1'b1;
  endtask

  // Adds the versions of table row k that a read in [from, to] can have seen.
  task automatic vid_add_table(input int vid, input int k, input int from, input int to);
    if (!coef_known[k]) begin
      vid_nocheck[vid] = 1'b1;
      return;
    end
    if (coef_wr_done[k] < from) begin
      vid_add(vid, coef_new[k]);
    end else if (coef_wr_start[k] > to) begin
      if (coef_old_known[k]) begin
        vid_add(vid, coef_old[k]);
      end else begin
        vid_nocheck[vid] = 1'b1;
      end
    end else begin
      vid_add(vid, coef_new[k]);
      if (coef_old_known[k]) begin
        vid_add(vid, coef_old[k]);
      end else begin
        vid_nocheck[vid] = 1'b1;
      end
    end
  endtask

  // FLUSH ON CORE RESET
  task automatic core_flush();
    int v;
    for (int l = 0; l < LANES; l++) begin
      row_open[l] = 1'b0;
      dr_active[l] = 1'b0;
      ex_head[l] = ex_tail[l];
      for (int i = 0; i < HIST; i++) begin
        h_valid[l][i] = 1'b0;
      end
    end
    vid_make(P_RESET_FIX, 0, v);
    vid_add(v, unit_row());
    cur_vid = v;
    for (int i = 0; i < HIST; i++) begin
      h_vid[i] = v;
    end
    e0 = -1;
    trk_region = 0;
    trk_pitch = P_RESET_FIX;
    trk_gen = 0;
    tracked_known = 1'b1;
    tracked_pitch = P_RESET_FIX;
    trk_on_since_load = 1'b0;
    rec_known = 1'b0;
    sel_pending = 1'b0;
    rl_pulse = -1;
    rl_maybe = 1'b0;
    ctrl_trk_en = 0;
    ctrl_par_flip = 0;
    for (int i = 0; i < 4; i++) begin
      pred[i] = -2;
    end
    disturb();
  endtask

  // CORE MONITOR
  always @(posedge clk) begin
    core_step();
  end

  task automatic core_step();
    int c;
    int h;
    c = cyc;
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
    end
    outputs_judged = core_reset_seen && (c >= core_reset_start + QUIET);
    if (ctrl_trk_en == 2 || sel_pending) begin
      disturb();
    end
    if (ctrl_trk_en != 0) begin
      trk_on_since_load = 1'b1;
      last_trk_on = c;
    end

    // SAMPLE
    for (int l = 0; l < LANES; l++) begin
      h_valid[l][h] = !core_in_reset && (in_valid[l] == 1'b1);
      h_sol[l][h] = in_sol[l];
      h_eol[l][h] = in_eol[l];
      h_data[l][h] = in_data[l];
    end
    h_vid[h] = cur_vid;
    h_par[h] = ctrl_par_flip;
    if (!core_in_reset) begin
      sample_region(c);
    end

    // CHECK
    check_unknown(c);
    check_trk(c);
    for (int l = 0; l < LANES; l++) begin
      check_lane(l, c);
    end
    if (tp_start >= 0 && c >= tp_start && c < tp_end) begin
      for (int l = 0; l < LANES; l++) begin
        if (res_valid[l] == 1'b1) begin
          tp_beats++;
        end
      end
    end
    files_step(c);

    // PROCESS THE BEATS OF TWO CYCLES AGO
    if (c >= 2) begin
      process_cycle(c - 2);
    end

    cyc = c + 1;
  endtask

  task automatic check_unknown(input int c);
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
    if (row_start && sel_pending) begin
      if (c >= sel_late + LEAD) begin
        rl_pulse = c + K_TRK;
        rl_maybe = 1'b0;
        rl_id = sel_id;
        rl_pitch = sel_exp_pitch;
        rl_read_from = sel_early;
        rl_rec_known = sel_rec_known;
        rl_rec = sel_rec;
        sel_pending = 1'b0;
        disturb();
      end else if (c > sel_early) begin
        rl_pulse = c + K_TRK;
        rl_maybe = 1'b1;
        rl_id = sel_id;
        rl_pitch = sel_exp_pitch;
        rl_read_from = sel_early;
        rl_rec_known = sel_rec_known;
        rl_rec = sel_rec;
        disturb();
      end
    end
    if (in_rgn_valid == 1'b1) begin
      if (tracked_known && !trk_on_since_load) begin
        saved_pitch[trk_region] = tracked_pitch;
        saved_known[trk_region] = 1'b1;
      end else begin
        saved_known[trk_region] = 1'b0;
      end
      select_begin(int'(in_rgn_id), c, c);
    end
  endtask

  task automatic select_begin(input int id, input int early, input int late);
    sel_pending = 1'b1;
    sel_id = id;
    sel_early = early;
    sel_late = late;
    sel_rec_known = recipe_known[id];
    sel_rec = recipe[id];
    if (saved_known[id] && recipe_known[id]) begin
      sel_exp_pitch = clamp_pitch(saved_pitch[id], recipe[id]);
    end else begin
      sel_exp_pitch = -1;
    end
    disturb();
  endtask

  // TRACKER STATUS OUTPUT
  task automatic check_trk(input int c);
    bit epoch_due;
    bit rl_due;
    bit is_rl;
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
    rl_due = (c == rl_pulse) && !rl_maybe;
    pitch = int'(res_trk_pitch);
    region = int'(res_trk_region);

    if (res_trk_valid != 1'b1) begin
      if (epoch_due) begin
        fail($sformatf("no res_trk_valid at the epoch pulse, epoch reference %0d", e0));
      end
      if (rl_due) begin
        fail($sformatf("no res_trk_valid %0d cycles after the row start that takes region %0d", K_TRK, rl_id));
        rl_pulse = -1;
      end
      if (c == rl_pulse && rl_maybe) begin
        rl_pulse = -1;
      end
      check_trk_idle(region, pitch);
      return;
    end

    trk_pulses++;
    if (e0 < 0 && !rl_due && !(c == rl_pulse)) begin
      e0 = c - K_TRK;
      epoch_due = 1'b1;
    end
    is_rl = rl_due;
    if (c == rl_pulse && rl_maybe) begin
      if (!epoch_due || region != trk_region || pitch != trk_pitch) begin
        is_rl = 1'b1;
        sel_pending = 1'b0;
      end
    end
    if (!epoch_due && !is_rl) begin
      fail($sformatf("res_trk_valid at no epoch pulse and no region load (region %0d pitch %s)", region, fix_str(pitch)));
    end
    pulse_pitch_before = trk_pitch;

    if (is_rl) begin
      rl_pulse = -1;
      if (region != rl_id) begin
        fail($sformatf("region load shows region %0d, selected %0d", region, rl_id));
      end
      if (rl_pitch >= 0 && pitch != rl_pitch) begin
        fail($sformatf("region %0d loaded pitch %s, expected %s", rl_id, fix_str(pitch), fix_str(rl_pitch)));
      end
      if (rl_rec_known && pitch != clamp_pitch(pitch, rl_rec)) begin
        fail($sformatf("region %0d loaded pitch %s outside its recipe range", rl_id, fix_str(pitch)));
      end
      rec_known = rl_rec_known;
      rec_active = rl_rec;
      trk_gen = (trk_gen + 1) % 4;
      region_loads++;
      tracked_known = 1'b1;
      tracked_pitch = pitch;
      trk_on_since_load = (ctrl_trk_en != 0);
      vid_make(pitch, region, v);
      k = (pitch >> 9) & 127;
      vid_add_table(v, k, rl_read_from, c);
      cur_vid = v;
      for (int i = 0; i <= K_TRK; i++) begin
        h_vid[(c - i) % HIST] = v;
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
      end else if (ctrl_trk_en == 1 && m >= 2 && last_disturb < e0 + (m - 2) * EPOCH - 2 && rec_known && pred[m % 4] != -2) begin
        steps_checked++;
        if (pred[m % 4] == -1) begin
          expect_pitch = trk_pitch;
        end else begin
          expect_pitch = pred[m % 4];
          steps_taken++;
        end
      end
      if (verbose) begin
        $display("pulse %0d epoch %0d: pitch %s expected %s (trk_en %0d, clean %0b, pred %0d)", c, m, fix_str(pitch),
                 fix_str(expect_pitch), ctrl_trk_en, last_disturb < e0 + (m - 2) * EPOCH - 2, pred[m % 4]);
      end
      if (expect_pitch >= 0 && pitch != expect_pitch) begin
        fail($sformatf("epoch pulse pitch %s, expected %s (previous %s)", fix_str(pitch), fix_str(expect_pitch), fix_str(trk_pitch)));
      end
      if (rec_known && pitch != clamp_pitch(pitch, rec_active)) begin
        fail($sformatf("tracked pitch %s outside the recipe range", fix_str(pitch)));
      end
      if (pitch != trk_pitch || (ctrl_trk_en != 0 && coef_wr_start[(pitch >> 9) & 127] > vid_born[cur_vid])) begin
        vid_make(pitch, region, v);
        k = (pitch >> 9) & 127;
        vid_add_table(v, k, c - K_TRK - EPOCH - 24, c);
        if (pitch == trk_pitch) begin
          for (int i = 0; i < CAND_N; i++) begin
            if (vid_mask[cur_vid][i]) begin
              vid_add(v, vid_coef[cur_vid][i]);
            end
          end
          if (vid_nocheck[cur_vid]) begin
            vid_nocheck[v] = 1'b1;
          end
        end
        cur_vid = v;
        for (int i = 0; i <= K_TRK; i++) begin
          h_vid[(c - i) % HIST] = v;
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
    v = h_vid[h];
    if (e0 >= 0 && c >= e0 && (c - e0) % EPOCH == 0) begin
      n = (c - e0) / EPOCH;
      ep_lo[n % 4] = 0;
      ep_mid[n % 4] = 0;
      ep_hi[n % 4] = 0;
      ep_count[n % 4] = 0;
      ep_a[n % 4] = vid_pitch[v];
      pred[(n + 2) % 4] = -2;
    end
    for (int l = 0; l < LANES; l++) begin
      process_lane(l, c, v, h_par[h]);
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
    if (h_valid[l][h]) begin
      if (h_sol[l][h]) begin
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
        pix_mem[l][idx] = h_data[l][h][11:0];
        pix_mem[l][(idx + 1) % PIX_N] = h_data[l][h][23:12];
        pix_par[l][idx] = (b % 2 == 0) ? par[1:0] : 2'd0;
        pix_par[l][(idx + 1) % PIX_N] = 2'd0;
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
    if (dr_active[l] && dr_cycle[l] == c && !trig_now) begin
      issue(l, dr_row[l], dr_j[l], 1'b0, dr_vid[l], c);
      dr_j[l] = dr_j[l] + 1;
      dr_cycle[l] = dr_cycle[l] + 1;
      if (dr_j[l] > dr_end[l]) begin
        dr_active[l] = 1'b0;
      end
    end else if (dr_active[l] && dr_cycle[l] == c) begin
      dr_active[l] = 1'b0;
    end
    if (h_valid[l][h] && row_open[l] && h_eol[l][h]) begin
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
    row_d[l][slot] = vid_pitch[v] >>> 16;
    row_b[l][slot] = b_of(vid_pitch[v] >>> 16);
    row_n[l][slot] = 0;
    row_last_vid[l][slot] = v;
    row_issued[l][slot] = 1'b0;
    row_tent[l][slot] = (c < core_reset_end + FIRST_WINDOW);
    row_dropped[l][slot] = 1'b0;
    row_ended[l][slot] = 1'b0;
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
      dr_active[l] = 1'b1;
      dr_row[l] = id;
      dr_j[l] = ntrig;
      dr_end[l] = row_n[l][slot] - 1;
      dr_cycle[l] = start;
      dr_vid[l] = row_last_vid[l][slot];
    end
    row_open[l] = 1'b0;
    row_ended[l][slot] = 1'b1;
  endtask

  function automatic int pix_at(input int l, input int slot, input int m);
    return int'(pix_mem[l][(row_base[l][slot] + m) % PIX_N]);
  endfunction

  task automatic issue(input int l, input int id, input int j, input bit trig, input int v, input int c);
    int slot;
    int t;
    int p;
    int d;
    int cc;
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
      if (dr_active[l] && dr_row[l] != id) begin
        dr_active[l] = 1'b0;
      end
    end
    t = ex_tail[l];
    if ((t + 1) % EXP_N == ex_head[l]) begin
      fail("bench expectation queue overflow");
      return;
    end
    ex_cycle[l][t] = c + L_OUT;
    ex_row[l][t] = id;
    ex_j[l][t] = j;
    ex_trig[l][t] = trig;
    ex_vid[l][t] = v;
    ex_tail[l] = (t + 1) % EXP_N;

    p = vid_pitch[v] >>> 16;
    d = row_d[l][slot];
    if (!trig || p < d - REACH || p > d + REACH) begin
      return;
    end

    // CORRELATOR
    if (e0 >= 0 && c >= e0) begin
      n = ((c - e0) / EPOCH) % 4;
      cc = p + ((vid_pitch[v] >> 15) & 1);
      for (int i = 0; i < 2; i++) begin
        m = 2 * j + i;
        x = pix_at(l, slot, m);
        ep_lo[n] += longint'(x) * longint'(pix_at(l, slot, m + cc - 1));
        ep_mid[n] += longint'(x) * longint'(pix_at(l, slot, m + cc));
        ep_hi[n] += longint'(x) * longint'(pix_at(l, slot, m + cc + 1));
      end
      ep_count[n] += 2;
    end

    // LATENCY ON A GAPLESS STREAM
    if (p == d) begin
      for (int i = 0; i < 2; i++) begin
        m = 2 * j + i;
        bi = (m + p) / 2;
        bc = beat_cyc[l][(row_bbase[l][slot] + bi) % BEAT_N];
        if (c - bc == j + row_b[l][slot] - bi) begin
          lat = c + L_OUT - bc;
          lat_checked++;
          if (lat > lat_max) begin
            lat_max = lat;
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
      return;
    end
    hd = ex_head[l];
    if (hd != ex_tail[l] && ex_cycle[l][hd] < c) begin
      fail($sformatf("bench lost an expected beat of lane %0d at cycle %0d", l, ex_cycle[l][hd]));
      ex_head[l] = (hd + 1) % EXP_N;
      return;
    end
    if (hd != ex_tail[l] && ex_cycle[l][hd] == c && row_tent[l][ex_row[l][hd] % ROW_N]) begin
      slot = ex_row[l][hd] % ROW_N;
      row_tent[l][slot] = 1'b0;
      if (res_valid[l] != 1'b1) begin
        row_dropped[l][slot] = 1'b1;
        while (ex_head[l] != ex_tail[l] && ex_row[l][ex_head[l]] == ex_row[l][hd]) begin
          ex_head[l] = (ex_head[l] + 1) % EXP_N;
        end
        if (dr_active[l] && dr_row[l] == ex_row[l][hd]) begin
          dr_active[l] = 1'b0;
        end
        hd = ex_head[l];
      end
    end
    if (hd == ex_tail[l] || ex_cycle[l][hd] != c) begin
      if (res_valid[l] != 1'b0 || res_sol[l] != 1'b0 || res_eol[l] != 1'b0 || res_perr[l] != 1'b0 ||
          res_prev_ok[l] != 2'b00 || res_next_ok[l] != 2'b00 || res_data[l] != '0) begin
        fail($sformatf("lane %0d: no beat expected, seen valid %0b sol %0b eol %0b perr %0b ok %b/%b data %h",
                       l, res_valid[l], res_sol[l], res_eol[l], res_perr[l], res_prev_ok[l], res_next_ok[l], res_data[l]));
      end
      return;
    end

    // EXPECTED BEAT
    ex_head[l] = (hd + 1) % EXP_N;
    id = ex_row[l][hd];
    slot = id % ROW_N;
    j = ex_j[l][hd];
    trig = ex_trig[l][hd];
    v = ex_vid[l][hd];
    p = vid_pitch[v] >>> 16;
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
      par_state = int'(pix_par[l][(row_base[l][slot] + 2 * j + i) % PIX_N]);
      if (par_state == 1) begin
        exp_perr = 1'b1;
      end
      if (par_state == 2) begin
        perr_unknown = 1'b1;
      end
      if (pok[i]) begin
        for (int t = 0; t < TAPS; t++) begin
          par_state = int'(pix_par[l][(row_base[l][slot] + 2 * j + i - p - HALF + t) % PIX_N]);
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
    if ((pok == 2'b00 && nok == 2'b00) || vid_nocheck[v]) begin
      return;
    end

    // REFERENCES AGAINST EVERY CANDIDATE ROW
    match = '0;
    for (int k = 0; k < CAND_N; k++) begin
      if (vid_mask[v][k]) begin
        match[k] = 1'b1;
        for (int i = 0; i < 2; i++) begin
          m = 2 * j + i;
          if (pok[i] && ref_prev(l, slot, m, p, vid_coef[v][k]) != got_prev[i]) begin
            match[k] = 1'b0;
          end
          if (nok[i] && ref_next(l, slot, m, p, vid_coef[v][k]) != got_next[i]) begin
            match[k] = 1'b0;
          end
        end
      end
    end
    refs_checked++;
    if (match == '0) begin
      for (int k = 0; k < CAND_N; k++) begin
        if (vid_mask[v][k]) begin
          for (int i = 0; i < 2; i++) begin
            m = 2 * j + i;
            pr[i] = pok[i] ? ref_prev(l, slot, m, p, vid_coef[v][k]) : 0;
            nx[i] = nok[i] ? ref_next(l, slot, m, p, vid_coef[v][k]) : 0;
          end
          fail($sformatf("%s: prev %h %h next %h %h, expected prev %h %h next %h %h (row %h, pitch %s)",
                         where(l, id, j, d, p, trig), got_prev[0], got_prev[1], got_next[0], got_next[1],
                         pr[0], pr[1], nx[0], nx[1], vid_coef[v][k], fix_str(vid_pitch[v])));
          break;
        end
      end
    end else begin
      vid_mask[v] = vid_mask[v] & match;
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
    longint num;
    longint den;
    longint mag;
    longint nn;
    longint dd;
    int a;
    int cc;
    int g;
    int cs;
    int thr;
    int s;
    int qm;
    int q;
    int target;
    int diff;
    int step;
    int slot;
    slot = n % 4;
    sm = ep_lo[slot];
    s0 = ep_mid[slot];
    sp = ep_hi[slot];
    a = ep_a[slot];
    if (!rec_known) begin
      return -2;
    end
    cc = (a >>> 16) + ((a >> 15) & 1);
    g = int'(rec_active[26:24]);
    cs = int'(rec_active[31:27]);
    thr = int'(rec_active[41:32]);
    if (ep_count[slot] < thr) begin
      return -1;
    end
    num = sp - sm;
    den = 2 * s0 - sm - sp;
    mag = (num < 0) ? -num : num;
    if (s0 >= sm && s0 >= sp) begin
      if (den <= 0 || den < (s0 >>> cs)) begin
        return -1;
      end
      s = lzc36(den);
      dd = (den << s) >> 24;
      nn = (mag << s) >> 24;
      qm = int'((nn * 512) / dd);
      if (qm > 511) begin
        qm = 511;
      end
      q = (num < 0) ? -qm : qm;
      target = (cc << 16) + q * 64;
    end else begin
      if (mag < (s0 >>> cs)) begin
        return -1;
      end
      if (sm > s0 && sm >= sp) begin
        target = (cc << 16) - 33 * 1024;
      end else begin
        target = (cc << 16) + 33 * 1024;
      end
    end
    if (verbose) begin
      $display("epoch %0d sums %0d %0d %0d count %0d A %s target %s", n, sm, s0, sp, ep_count[slot], fix_str(a), fix_str(target));
    end
    diff = target - a;
    step = diff >>> g;
    return clamp_pitch(a + step, rec_active);
  endfunction
