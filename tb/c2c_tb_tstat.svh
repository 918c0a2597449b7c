  // TRACKER STATISTICS
  localparam int ACCEPT_CYCLE = 7;            // cycles after the boundary E in which the dump is taken or not
  localparam int ACCEPT_SHOWN = 9;
  localparam int UPDATE_SHOWN = 21;
  localparam int CANCEL_FIRST = 7;            // a select presented in E + 7 to E + 17 cancels the update
  localparam int CANCEL_LAST = 17;
  localparam int KIND_ACCEPTS = 1;
  localparam int KIND_UPDATES = 2;
  localparam int NEVER = 32'h3fffffff;
  localparam int LOG_N = 512;
  localparam int SEL_N = 16;
  localparam int TSTAT_FILE_MAX = 4096;
  localparam int FILE_FIRST_DUMP = 62;        // offset of the first dump that the scenario lists

  // Three-valued answers: 0 no, 1 yes, 2 the bench cannot tell
  function automatic int and3(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return (a == 1 && b == 1) ? 1 : 2;
  endfunction

  function automatic int or3(input int a, input int b);
    if (a == 1 || b == 1) begin
      return 1;
    end
    return (a == 2 || b == 2) ? 2 : 0;
  endfunction

  function automatic int not3(input int a);
    return (a == 2) ? 2 : 1 - a;
  endfunction

  // SELECTS AND ROW STARTS
  int sel_first [SEL_N];                      // cycles within which the select was presented
  int sel_last [SEL_N];
  int sel_taken [SEL_N];                      // row start that took its load
  int sel_maybe [SEL_N];                      // row start that may have taken it
  int sel_count = 0;
  bit ring_sel_open = 1'b0;                   // a write to the active saved pitch is under way
  int ring_sel_from = 0;
  int load_cycle [SEL_N];
  bit load_sure [SEL_N];
  int load_count = 0;

  // TRACK_EN AND PERR_USE AS THE CORE SEES THEM
  int en_before = 0;
  int en_after = 0;
  int en_from = -NEVER;                       // first cycle that surely has en_after
  int use_before = 0;
  int use_after = 0;
  int request_resets = 0;
  bit request_ctrl = 1'b0;
  bit request_ring_sel = 1'b0;

  // EVENTS AND COUNTS
  int ev_cycle [LOG_N];
  int ev_kind [LOG_N];
  int ev_value [LOG_N];
  int ev_head = 0;
  int ev_tail = 0;
  int base_count [3];
  int dump_boundary [8];
  int dump_accept [8];
  int dump_update [8];
  int dump_base [8];                          // the verdict without the parity rule
  int dump_errors [8];                        // a lane's parity error, three-valued
  int dump_flags [8];                         // its tally flags
  int tstat_resets = 0;
  longint tstat_total [3];

  // SCENARIO LIST
  logic [39:0] file_tstat [TSTAT_FILE_MAX];
  bit file_tstat_seen [TSTAT_FILE_MAX];
  int file_tstat_count = 0;
  int file_horizon = 0;

  // READS
  bit tstat_reading = 1'b0;
  bit tstat_reader_busy = 1'b0;
  int tstat_gap_min = 150;
  int tstat_gap_max = 900;
  int tstat_random = 32'h1234_5678;
  int tstat_reads = 0;
  int tstat_judged = 0;
  int tstat_exact = 0;
  int tstat_windowed = 0;
  int tstat_unsure = 0;
  int tstat_compared = 0;
  int tstat_cases [13];
  string tstat_case_names [13];
  int tstat_last [3];                         // counts of the last judged read

  // DUMPS WITH TRACK_EN 1, BY THE CYCLE FROM WHICH THEIR COUNT SHOWS
  localparam int TALLY_N = 256;
  localparam int TALLY_ERROR = 1;             // a lane's sure parity error
  localparam int TALLY_TAKEN = 2;             // and PERR_USE 1 in E + 7
  localparam int TALLY_UNSURE = 4;            // the error or the rule is unsure
  localparam int TALLY_STEP = 8;              // gives a step if the parity rule lets it
  int tally_cycle [TALLY_N];
  int tally_kind [TALLY_N];
  int tally_flags [TALLY_N];
  int tally_lanes [TALLY_N];
  int tally_next = 0;

  // Sums over the dumps shown in (from, to]
  int en_dumps = 0;
  int perr_dumps = 0;
  int perr_lanes = 0;
  int perr_unsure = 0;
  int perr_taken = 0;
  int perr_steps = 0;
  int perr_steps_taken = 0;
  int clean_steps = 0;

  initial begin
    for (int i = 0; i < SEL_N; i++) begin
      sel_first[i] = 0;
      sel_last[i] = 0;
      sel_taken[i] = 0;
      sel_maybe[i] = NEVER;
      load_cycle[i] = -NEVER;
      load_sure[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      dump_boundary[i] = -NEVER;
      dump_accept[i] = 0;
      dump_update[i] = 0;
      dump_base[i] = 0;
      dump_errors[i] = 0;
      dump_flags[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      base_count[i] = 0;
      tstat_total[i] = 0;
    end
    for (int i = 0; i < TSTAT_FILE_MAX; i++) begin
      file_tstat[i] = '1;
      file_tstat_seen[i] = 1'b0;
    end
    for (int i = 0; i < 13; i++) begin
      tstat_cases[i] = 0;
    end
    tstat_last[KIND_ACCEPTS] = 0;
    tstat_last[KIND_UPDATES] = 0;
    for (int i = 0; i < TALLY_N; i++) begin
      tally_cycle[i] = -NEVER;
      tally_kind[i] = 0;
      tally_flags[i] = 0;
      tally_lanes[i] = 0;
    end
    tstat_case_names[0] = "step taken";
    tstat_case_names[1] = "no step";
    tstat_case_names[2] = "step clamped";
    tstat_case_names[3] = "TRACK_EN 0";
    tstat_case_names[4] = "TRACK_EN cleared after E+7";
    tstat_case_names[5] = "old generation";
    tstat_case_names[6] = "select in E+7";
    tstat_case_names[7] = "select in E+8 to E+17";
    tstat_case_names[8] = "select in E+18 to E+63";
    tstat_case_names[9] = "select waiting";
    tstat_case_names[10] = "core reset";
    tstat_case_names[11] = "parity error, PERR_USE 0";
    tstat_case_names[12] = "parity error, PERR_USE 1";
  end

  function automatic int next_random(input int range);
    tstat_random = tstat_random * 1103515245 + 12345;
    return int'((tstat_random >>> 8) & 32'h00ff_ffff) % range;
  endfunction

  // CORE RESET
  task automatic tstat_flush();
    sel_count = 0;
    load_count = 0;
    ring_sel_open = 1'b0;
    en_before = 0;
    en_after = 0;
    en_from = -NEVER;
    use_before = 0;
    use_after = 0;
    ev_head = ev_tail;
    base_count[KIND_ACCEPTS] = 0;
    base_count[KIND_UPDATES] = 0;
    for (int i = 0; i < 8; i++) begin
      dump_boundary[i] = -NEVER;
    end
    tstat_resets++;
    tstat_cases[10]++;
  endtask

  // SELECT HISTORY
  task automatic tstat_select(input int first, input int last);
    int i;
    i = sel_count % SEL_N;
    sel_first[i] = first;
    sel_last[i] = last;
    sel_taken[i] = NEVER;
    sel_maybe[i] = NEVER;
    sel_count++;
  endtask

  // A region load took effect at row start t, or may have where sure is 0.
  // The sums restart there, and the tracker measures the loaded pitch.
  task automatic tstat_region_load(input int t, input bit sure, input int pitch);
    int i;
    int n;
    int from;
    i = load_count % SEL_N;
    load_cycle[i] = t;
    load_sure[i] = sure;
    load_count++;
    from = (sel_count > SEL_N) ? sel_count - SEL_N : 0;
    for (int k = from; k < sel_count; k++) begin
      if (sel_taken[k % SEL_N] == NEVER && sel_first[k % SEL_N] < t) begin
        if (sure) begin
          sel_taken[k % SEL_N] = t;
        end else if (sel_maybe[k % SEL_N] == NEVER) begin
          sel_maybe[k % SEL_N] = t;
        end
      end
    end
    if (sure && e0 >= 0 && t >= e0) begin
      n = ((t - e0) / EPOCH) % 4;
      epoch_lo[n] = 0;
      epoch_mid[n] = 0;
      epoch_hi[n] = 0;
      epoch_count[n] = 0;
      epoch_pitch[n] = pitch;
    end
  endtask

  // Whether a select waits in cycle x. It waits from the cycle after it is
  // presented up to one cycle after the row start that takes it.
  function automatic int waiting_at(input int x);
    int w;
    int presented;
    int alive;
    int from;
    w = 0;
    from = (sel_count > SEL_N) ? sel_count - SEL_N : 0;
    for (int k = from; k < sel_count; k++) begin
      presented = (sel_last[k % SEL_N] <= x - 1) ? 1 : (sel_first[k % SEL_N] <= x - 1) ? 2 : 0;
      alive = (x <= sel_taken[k % SEL_N] + 1) ? 1 : 0;
      if (alive == 1 && x > sel_maybe[k % SEL_N] + 1) begin
        alive = 2;
      end
      w = or3(w, and3(presented, alive));
    end
    if (ring_sel_open && ring_sel_from <= x - 1) begin
      w = or3(w, 2);
    end
    return w;
  endfunction

  function automatic int cancelled(input int first, input int last);
    int x;
    int from;
    x = 0;
    from = (sel_count > SEL_N) ? sel_count - SEL_N : 0;
    for (int k = from; k < sel_count; k++) begin
      if (sel_first[k % SEL_N] >= first && sel_last[k % SEL_N] <= last) begin
        x = or3(x, 1);
      end else if (sel_first[k % SEL_N] <= last && sel_last[k % SEL_N] >= first) begin
        x = or3(x, 2);
      end
    end
    if (ring_sel_open && ring_sel_from <= last) begin
      x = or3(x, 2);
    end
    return x;
  endfunction

  function automatic int selected_in(input int first, input int last);
    int from;
    from = (sel_count > SEL_N) ? sel_count - SEL_N : 0;
    for (int k = from; k < sel_count; k++) begin
      if (sel_first[k % SEL_N] >= first && sel_last[k % SEL_N] <= last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A load at a row start in E to E + 5 leaves the dump of E an old generation.
  function automatic int old_generation(input int boundary);
    int g;
    int from;
    g = 0;
    from = (load_count > SEL_N) ? load_count - SEL_N : 0;
    for (int k = from; k < load_count; k++) begin
      if (load_cycle[k % SEL_N] >= boundary && load_cycle[k % SEL_N] < boundary + ACCEPT_CYCLE - 1) begin
        g = or3(g, load_sure[k % SEL_N] ? 1 : 2);
      end
    end
    return g;
  endfunction

  // CONTROL WRITES
  function automatic int track_en_at(input int x);
    if (x >= en_from) begin
      return en_after;
    end
    if (x == en_from - 1 && en_before != en_after) begin
      return 2;
    end
    return en_before;
  endfunction

  function automatic int perr_use_at(input int x);
    if (x >= en_from) begin
      return use_after;
    end
    if (x == en_from - 1 && use_before != use_after) begin
      return 2;
    end
    return use_before;
  endfunction

  // Whether a lane reported a parity error in the epoch that ends at the boundary.
  function automatic int dump_error(input int boundary);
    int n;
    int e;
    n = (boundary - e0) / EPOCH - 1;
    if (e0 < 0 || n < 0) begin
      return 2;
    end
    e = 0;
    for (int l = 0; l < LANES; l++) begin
      e = or3(e, epoch_perr[n % 4][l]);
    end
    return e;
  endfunction

  // A dump with an error is held off the tracker while PERR_USE is 0 in E + 7.
  function automatic int perr_barred(input int boundary);
    return and3(dump_error(boundary), not3(perr_use_at(boundary + ACCEPT_CYCLE)));
  endfunction

  task automatic tally_add(input int c, input int kind, input int flags, input int lanes);
    tally_cycle[tally_next] = c;
    tally_kind[tally_next] = kind;
    tally_flags[tally_next] = flags;
    tally_lanes[tally_next] = lanes;
    tally_next = (tally_next + 1) % TALLY_N;
  endtask

  task automatic tally_sum(input int from, input int to);
    int f;
    en_dumps = 0;
    perr_dumps = 0;
    perr_lanes = 0;
    perr_unsure = 0;
    perr_taken = 0;
    perr_steps = 0;
    perr_steps_taken = 0;
    clean_steps = 0;
    for (int i = 0; i < TALLY_N; i++) begin
      if (tally_cycle[i] > from && tally_cycle[i] <= to) begin
        f = tally_flags[i];
        if (tally_kind[i] == KIND_ACCEPTS) begin
          en_dumps++;
          perr_lanes = perr_lanes | tally_lanes[i];
          perr_dumps += (f & TALLY_ERROR) ? 1 : 0;
          perr_taken += (f & TALLY_TAKEN) ? 1 : 0;
          perr_unsure += (f & TALLY_UNSURE) ? 1 : 0;
        end else if (f & TALLY_STEP) begin
          clean_steps += (f & (TALLY_ERROR | TALLY_UNSURE)) ? 0 : 1;
          perr_steps += (f & TALLY_ERROR) ? 1 : 0;
          perr_steps_taken += (f & TALLY_TAKEN) ? 1 : 0;
        end
      end
    end
  endtask

  task automatic tstat_request_begin(input int kind, input int addr, input logic [63:0] data);
    request_kind = kind;
    request_addr = addr;
    request_data = data;
    request_open = 1'b1;
    request_resets = tstat_resets;
  endtask

  // Called once the access window of a request is known. A write takes
  // effect in the cycle after its access.
  task automatic tstat_request(input int kind, input int addr, input logic [63:0] data);
    request_ctrl = 1'b0;
    request_ring_sel = 1'b0;
    if (kind != KIND_WRITE || core_in_reset) begin
      return;
    end
    if (addr == A_CTRL) begin
      en_before = en_after;
      en_after = int'(data[0]);
      use_before = use_after;
      use_after = int'(data[2]);
      en_from = request_access + 2;
      request_ctrl = 1'b1;
    end
    if (addr == A_PITCH + trk_region && !select_pending) begin
      ring_sel_open = 1'b1;
      ring_sel_from = request_access;
      request_ring_sel = 1'b1;
    end
  endtask

  // A request that was neither done nor cut by a core reset leaves CTRL unknown.
  task automatic tstat_response(input int status);
    if (request_ctrl && status != ST_DONE && status != ST_DROP && tstat_resets == request_resets) begin
      en_before = 2;
      en_after = 2;
      use_before = 2;
      use_after = 2;
      en_from = request_access;
    end
    request_ctrl = 1'b0;
  endtask

  // A ring write to the active saved pitch acts as a select presented when
  // the bridge's write is granted, somewhere between its access and its
  // response.
  task automatic tstat_ring_select(input int first, input int last);
    if (request_ring_sel && ring_sel_open) begin
      first = ring_sel_from;
    end
    ring_sel_open = 1'b0;
    request_ring_sel = 1'b0;
    tstat_select(first, last);
  endtask

  task automatic tstat_ring_close();
    if (request_ring_sel) begin
      ring_sel_open = 1'b0;
      request_ring_sel = 1'b0;
    end
  endtask

  // EVENT LOG
  task automatic log_event(input int c, input int kind, input int value);
    if ((ev_tail + 1) % LOG_N == ev_head) begin
      fail("bench TSTAT log overflow");
      return;
    end
    ev_cycle[ev_tail] = c;
    ev_kind[ev_tail] = kind;
    ev_value[ev_tail] = value;
    ev_tail = (ev_tail + 1) % LOG_N;
    if (value == 1) begin
      tstat_total[kind]++;
    end
  endtask

  // Sure rises long past can no longer meet a read, so they join the base.
  task automatic fold_events(input int oldest);
    int i;
    int keep_tail;
    keep_tail = ev_tail;
    i = ev_head;
    ev_tail = ev_head;
    while (i != keep_tail) begin
      if (ev_cycle[i] < oldest && ev_value[i] == 1) begin
        base_count[ev_kind[i]]++;
      end else begin
        ev_cycle[ev_tail] = ev_cycle[i];
        ev_kind[ev_tail] = ev_kind[i];
        ev_value[ev_tail] = ev_value[i];
        ev_tail = (ev_tail + 1) % LOG_N;
      end
      i = (i + 1) % LOG_N;
    end
  endtask

  // Lowest and highest count that the log allows in cycle x.
  task automatic count_range(input int kind, input int x, output int low, output int high);
    int i;
    low = base_count[kind];
    high = base_count[kind];
    i = ev_head;
    while (i != ev_tail) begin
      if (ev_kind[i] == kind && ev_cycle[i] <= x) begin
        high++;
        if (ev_value[i] == 1) begin
          low++;
        end
      end
      i = (i + 1) % LOG_N;
    end
  endtask

  function automatic bit rise_at(input int kind, input int x);
    int i;
    i = ev_head;
    while (i != ev_tail) begin
      if (ev_kind[i] == kind && ev_cycle[i] == x) begin
        return 1'b1;
      end
      i = (i + 1) % LOG_N;
    end
    return 1'b0;
  endfunction

  // A read without a rise in its window fixes the count in its first cycle.
  task automatic rebase(input int kind, input int x, input int value);
    int i;
    int keep_tail;
    keep_tail = ev_tail;
    i = ev_head;
    ev_tail = ev_head;
    while (i != keep_tail) begin
      if (ev_kind[i] != kind || ev_cycle[i] > x) begin
        ev_cycle[ev_tail] = ev_cycle[i];
        ev_kind[ev_tail] = ev_kind[i];
        ev_value[ev_tail] = ev_value[i];
        ev_tail = (ev_tail + 1) % LOG_N;
      end
      i = (i + 1) % LOG_N;
    end
    base_count[kind] = value;
  endtask

  // CLASSIFICATION OF EACH DUMP
  task automatic tstat_step(input int c);
    int rel;
    if (e0 < 0 || core_in_reset) begin
      return;
    end
    rel = c - e0;
    if (rel >= ACCEPT_SHOWN && (rel - ACCEPT_SHOWN) % EPOCH == 0) begin
      tstat_accept(c - ACCEPT_SHOWN, c);
    end
    if (rel >= UPDATE_SHOWN && (rel - UPDATE_SHOWN) % EPOCH == 0) begin
      tstat_update(c - UPDATE_SHOWN, c);
      fold_events(c - 4000);
    end
  endtask

  task automatic tstat_accept(input int boundary, input int c);
    int en;
    int w;
    int g;
    int e;
    int u;
    int base;
    int a;
    int slot;
    int n;
    int lanes;
    en = track_en_at(boundary + ACCEPT_CYCLE);
    w = waiting_at(boundary + ACCEPT_CYCLE);
    g = old_generation(boundary);
    e = dump_error(boundary);
    u = perr_use_at(boundary + ACCEPT_CYCLE);
    base = and3(en, and3(not3(w), not3(g)));
    a = and3(base, not3(and3(e, not3(u))));
    slot = ((boundary - e0) / EPOCH) % 8;
    dump_boundary[slot] = boundary;
    dump_accept[slot] = a;
    dump_update[slot] = 0;
    dump_base[slot] = base;
    dump_errors[slot] = e;
    if (en == 0) begin
      tstat_cases[3]++;
    end else if (g == 1) begin
      tstat_cases[5]++;
    end else if (w == 1) begin
      tstat_cases[9]++;
    end else if (base == 1 && e == 1 && u != 2) begin
      tstat_cases[(u == 1) ? 12 : 11]++;
    end
    if (en == 1) begin
      lanes = 0;
      n = (boundary - e0) / EPOCH - 1;
      for (int l = 0; l < LANES && n >= 0; l++) begin
        if (epoch_perr[n % 4][l] == 1) begin
          lanes = lanes | (1 << l);
        end
      end
      dump_flags[slot] = ((e == 1) ? TALLY_ERROR : 0) | ((e == 1 && u == 1) ? TALLY_TAKEN : 0) |
                         ((e == 2 || (e == 1 && u == 2)) ? TALLY_UNSURE : 0);
      tally_add(c, KIND_ACCEPTS, dump_flags[slot], lanes);
    end
    if (a != 0) begin
      log_event(c, KIND_ACCEPTS, a);
    end
    if (verbose && (a != 0 || en != 0)) begin
      $display("tstat: dump of %0d %s (TRACK_EN %0d, waiting %0d, old generation %0d, parity error %0d, PERR_USE %0d)",
               boundary, (a == 1) ? "accepted" : (a == 2) ? "may be accepted" : "discarded", en, w, g, e, u);
    end
    file_compare(c, KIND_ACCEPTS, a);
  endtask

  task automatic tstat_update(input int boundary, input int c);
    int slot;
    int prior;
    int n;
    int p;
    int s;
    int x;
    int u;
    slot = ((boundary - e0) / EPOCH) % 8;

    // A select after E + 17 leaves the update of the dump before counted.
    prior = (slot + 7) % 8;
    if (dump_boundary[prior] == boundary - EPOCH && dump_update[prior] == 1 &&
        selected_in(boundary - EPOCH + CANCEL_LAST + 1, boundary - 1) == 1) begin
      tstat_cases[8]++;
    end

    if (dump_boundary[slot] != boundary || dump_base[slot] == 0) begin
      file_compare(c, KIND_UPDATES, 0);
      return;
    end
    n = (boundary - e0) / EPOCH - 1;
    s = 2;
    if (n >= 0) begin
      p = pred[(n + 2) % 4];
      if (p >= 0) begin
        s = 1;
      end else if (p == -1) begin
        s = 0;
      end else if (epoch_count[n % 4] == 0) begin
        // No product in the epoch gives equal sums and no step, whatever the recipe.
        s = 0;
      end
    end
    x = cancelled(boundary + CANCEL_FIRST, boundary + CANCEL_LAST);
    if (and3(dump_base[slot], and3(s, not3(x))) == 1) begin
      tally_add(c, KIND_UPDATES, dump_flags[slot] | TALLY_STEP, 0);
    end
    if (dump_accept[slot] == 0) begin
      file_compare(c, KIND_UPDATES, 0);
      return;
    end
    u = and3(dump_accept[slot], and3(s, not3(x)));
    if (dump_accept[slot] == 1) begin
      if (x == 1) begin
        tstat_cases[selected_in(boundary + CANCEL_FIRST, boundary + CANCEL_FIRST) == 1 ? 6 : 7]++;
      end else if (s == 0) begin
        tstat_cases[1]++;
      end else if (u == 1) begin
        tstat_cases[0]++;
        if (n >= 0 && pred_clamped[(n + 2) % 4]) begin
          tstat_cases[2]++;
        end
        if (track_en_at(c) == 0) begin
          tstat_cases[4]++;
        end
      end
    end
    dump_update[slot] = u;
    if (u != 0) begin
      log_event(c, KIND_UPDATES, u);
    end
    if (verbose && u != 0) begin
      $display("tstat: update from the dump of %0d %s", boundary, (u == 1) ? "counted" : "may be counted");
    end
    file_compare(c, KIND_UPDATES, u);
  endtask

  // SCENARIO LIST
  task automatic tstat_file_load(input string base);
    for (int k = 0; k < TSTAT_FILE_MAX; k++) begin
      file_tstat[k] = '1;
      file_tstat_seen[k] = 1'b0;
    end
    file_tstat_count = 0;
    if (!file_exists({base, "exp_tstat.hex"})) begin
      fail($sformatf("scenario file %sexp_tstat.hex is missing", base));
      return;
    end
    $readmemh({base, "exp_tstat.hex"}, file_tstat);
    while (file_tstat_count < TSTAT_FILE_MAX && file_tstat[file_tstat_count] != '1) begin
      file_tstat_count++;
    end
    file_horizon = 0;
    for (int k = 0; k < STATUS_FILE_MAX && file_status[k][67:36] != 32'hffffffff; k++) begin
      file_horizon = int'(file_status[k][67:36]);
    end
  endtask

  function automatic int file_find(input int offset, input int kind);
    for (int k = 0; k < file_tstat_count; k++) begin
      if (int'(file_tstat[k][39:8]) == offset && int'(file_tstat[k][7:4]) == kind) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic bit file_window(input int offset, input int kind);
    int dump;
    dump = offset - ((kind == KIND_ACCEPTS) ? ACCEPT_SHOWN : UPDATE_SHOWN);
    return dump >= FILE_FIRST_DUMP && offset <= file_horizon;
  endfunction

  // The bench's own verdict on a dump against the model's list.
  task automatic file_compare(input int c, input int kind, input int value);
    int offset;
    int k;
    if (!file_active) begin
      return;
    end
    offset = c - file_t0;
    if (!file_window(offset, kind)) begin
      return;
    end
    k = file_find(offset, kind);
    if (k >= 0) begin
      file_tstat_seen[k] = 1'b1;
    end
    if (value == 2 || (k >= 0 && file_tstat[k][3:0] != 4'h0)) begin
      return;
    end
    tstat_compared++;
    if (value == 1 && k < 0) begin
      fail($sformatf("%s rises at scenario offset %0d in the bench, not in the scenario", (kind == KIND_ACCEPTS) ? "ACCEPTS" : "UPDATES", offset));
    end
    if (value == 0 && k >= 0) begin
      fail($sformatf("%s rises at scenario offset %0d in the scenario, not in the bench", (kind == KIND_ACCEPTS) ? "ACCEPTS" : "UPDATES", offset));
    end
  endtask

  task automatic tstat_file_close();
    for (int k = 0; k < file_tstat_count; k++) begin
      if (!file_tstat_seen[k] && file_tstat[k][3:0] == 4'h0 && file_window(int'(file_tstat[k][39:8]), int'(file_tstat[k][7:4]))) begin
        fail($sformatf("scenario rise of count %0d at offset %0d was never judged", int'(file_tstat[k][7:4]), int'(file_tstat[k][39:8])));
      end
    end
    file_tstat_count = 0;
  endtask

  // READ AND CHECK
  task automatic judge_count(input int kind, input int got, input int first, output bit exact, output bit window,
                             output bit unsure);
    int low_a;
    int high_a;
    int low_b;
    int high_b;
    int span;
    string name;
    name = (kind == KIND_ACCEPTS) ? "ACCEPTS" : "UPDATES";
    count_range(kind, first, low_a, high_a);
    count_range(kind, first + 1, low_b, high_b);
    window = rise_at(kind, first + 1);
    span = high_b - low_a;
    exact = (span == 0);
    unsure = (high_b != low_b);
    if (((got - low_a) & 16'hffff) > span) begin
      if (span == 0) begin
        fail($sformatf("TSTAT %s read %0d, expected %0d (access in cycle %0d or %0d)", name, got, low_a & 16'hffff, first, first + 1));
      end else begin
        fail($sformatf("TSTAT %s read %0d, expected %0d to %0d (access in cycle %0d or %0d)", name, got, low_a & 16'hffff,
                       high_b & 16'hffff, first, first + 1));
      end
      return;
    end
    if (!window && high_a != low_a) begin
      rebase(kind, first, low_a + ((got - low_a) & 16'hffff));
    end
  endtask

  // Reads TSTAT and checks both counts. Values are judged where no core
  // reset touched the request, or where the request began after the reset.
  task automatic tstat_read_now();
    int status;
    logic [63:0] data;
    int resets_before;
    int ring_before;
    int start;
    bit exact_a;
    bit exact_u;
    bit window_a;
    bit window_u;
    bit unsure_a;
    bit unsure_u;
    resets_before = tstat_resets;
    ring_before = ring_resets;
    start = cycle;
    ring_request(KIND_READ, 0, A_TSTAT, '0, status, data);
    tstat_reads++;
    if (status != ST_DONE && status != ST_DROP) begin
      if (tstat_resets == resets_before && ring_resets == ring_before) begin
        fail($sformatf("TSTAT read answered with status %0d", status));
      end
      return;
    end
    if (core_in_reset || (tstat_resets != resets_before && start < core_reset_end)) begin
      return;
    end
    tstat_judged++;
    if (data[63:32] != 32'h0) begin
      fail($sformatf("TSTAT upper bits read %h, expected 0", data[63:32]));
    end
    judge_count(KIND_UPDATES, int'(data[15:0]), request_access, exact_u, window_u, unsure_u);
    judge_count(KIND_ACCEPTS, int'(data[31:16]), request_access, exact_a, window_a, unsure_a);
    tstat_last[KIND_UPDATES] = int'(data[15:0]);
    tstat_last[KIND_ACCEPTS] = int'(data[31:16]);
    if (exact_u && exact_a) begin
      tstat_exact++;
    end
    if (window_u || window_a) begin
      tstat_windowed++;
    end
    if (unsure_u || unsure_a) begin
      tstat_unsure++;
    end
    if (verbose) begin
      $display("tstat: read UPDATES %0d ACCEPTS %0d, access in cycle %0d or %0d", data[15:0], data[31:16], request_access,
               request_access + 1);
    end
  endtask

  // A write must change nothing and be answered as done.
  task automatic tstat_write_now(input logic [63:0] value);
    int status;
    logic [63:0] unused;
    ring_request(KIND_WRITE, 0, A_TSTAT, value, status, unused);
    if (status != ST_DONE) begin
      fail($sformatf("write to TSTAT answered with status %0d, expected done", status));
    end
  endtask

  // TSTAT ACCESSES
  // One process makes every TSTAT access, the background reads and those that
  // the runs ask for, so that the read and its judgement are written out once.
  int tstat_asked = 0;
  int tstat_served = 0;
  bit tstat_ask_write = 1'b0;
  logic [63:0] tstat_ask_value = '0;
  int tstat_due = 0;

  task automatic tstat_check();
    tstat_ask_write = 1'b0;
    tstat_asked++;
    wait (tstat_served == tstat_asked);
  endtask

  task automatic tstat_write(input logic [63:0] value);
    tstat_ask_write = 1'b1;
    tstat_ask_value = value;
    tstat_asked++;
    wait (tstat_served == tstat_asked);
  endtask

  // No background read comes near a ring write of the scenario, which must
  // reach the core within its settling time.
  function automatic bit ringop_near();
    int at;
    if (!file_active) begin
      return 1'b0;
    end
    for (int op = 0; op < CFG_MAX && file_ringops[op][111:80] != 32'hffffffff; op++) begin
      at = file_t0 + int'(file_ringops[op][111:80]);
      if (cycle > at - 500 && cycle < at + 50) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (tstat_served < tstat_asked) begin
        if (tstat_ask_write) begin
          tstat_write_now(tstat_ask_value);
        end else begin
          tstat_read_now();
        end
        tstat_served++;
      end else if (tstat_reading && cycle >= tstat_due) begin
        if (tstat_hold == 0 && !ring_lock && !ringop_near()) begin
          tstat_reader_busy = 1'b1;
          tstat_read_now();
          tstat_reader_busy = 1'b0;
        end
        tstat_due = cycle + tstat_gap_min + next_random(tstat_gap_max - tstat_gap_min + 1);
      end
    end
  end

  task automatic tstat_reader_start(input int gap_min, input int gap_max);
    tstat_gap_min = gap_min;
    tstat_gap_max = gap_max;
    tstat_due = cycle + gap_min;
    tstat_reading = 1'b1;
  endtask

  task automatic tstat_reader_stop();
    tstat_reading = 1'b0;
    wait (!tstat_reader_busy);
  endtask

  // Every case that the mask names must have been met.
  task automatic tstat_expect_cases(input bit [12:0] mask);
    for (int i = 0; i < 13; i++) begin
      if (mask[i]) begin
        expect_min(tstat_cases[i], 1, {"dumps of the case '", tstat_case_names[i], "'"});
      end
    end
  endtask

  task automatic tstat_report();
    string line;
    line = "";
    for (int i = 0; i < 13; i++) begin
      line = {line, $sformatf("%s%s %0d", (i == 0) ? "" : ", ", tstat_case_names[i], tstat_cases[i])};
    end
    $display("TSTAT: %0d reads (%0d judged, %0d exact, %0d with a rise in the window, %0d with an unsure rise), %0d dumps compared with the scenario, %0d accepts and %0d updates counted",
             tstat_reads, tstat_judged, tstat_exact, tstat_windowed, tstat_unsure, tstat_compared, tstat_total[KIND_ACCEPTS],
             tstat_total[KIND_UPDATES]);
    $display("TSTAT cases: %s", line);
  endtask
