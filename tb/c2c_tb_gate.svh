  // LANE CLOCK GATE
  localparam int GATE_WINDOW = 512;
  localparam int GATE_LAG = 12;               // cycles from an edge to its verdict, past the result row's reach
  localparam int CAUSE_RESET = 0;
  localparam int CAUSE_BEAT = 1;
  localparam int CAUSE_RESULT = 2;
  localparam int CAUSE_PENDING = 3;
  localparam int CAUSE_SCAN = 4;
  localparam int LANE_RESET_LAG = 3;          // cycles from rst_n at the port to rst_n at the lanes

  // Counted by the bound probes
  int gate_probes [LANES] = '{default: 0};
  int gate_edges [LANES] = '{default: 0};
  int gate_strays = 0;
  int gate_markers = 0;

  // RESET SYNCHRONIZER SKEW
  // Index 0 to 3: u_rst_sync_core, u_rst_sync_ring, u_rst_sync_ring_in_core
  // and u_rst_sync_core_in_ring, as c2c_tb_reset_skew names them
  int skew_agents [4] = '{default: 0};
  int skew_strays = 0;
  int skew_found = 0;
  bit skew_late_assert [4] = '{default: 1'b0};
  bit skew_early_release [4] = '{default: 1'b0};
  bit skew_late_release [4] = '{default: 1'b0};
  bit lane_rst_probed [16];
  int lane_rst_probed_cycle [16] = '{default: -1};

  bit gate_on = 1'b0;
  bit gate_decided = 1'b0;
  int gate_from = -1;                         // first edge judged
  int gate_edges_last [LANES];
  bit gate_seen [LANES][GATE_WINDOW];
  bit [4:0] gate_cause [LANES][GATE_WINDOW];
  bit gate_loose [LANES][GATE_WINDOW];
  int gate_defer_from [LANES];                // start of a pending span whose dump is not yet known
  int gate_next [LANES];                      // next edge to judge
  bit port_high [GATE_WINDOW];
  bit lane_rst_low [GATE_WINDOW];
  int gate_e0 = -1;
  int gate_judged = 0;
  int gate_delivered = 0;
  int gate_scan_edges = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      gate_edges_last[l] = 0;
      gate_defer_from[l] = -1;
      gate_next[l] = 0;
      for (int i = 0; i < GATE_WINDOW; i++) begin
        gate_seen[l][i] = 1'b0;
        gate_cause[l][i] = '0;
        gate_loose[l][i] = 1'b0;
      end
    end
    for (int i = 0; i < GATE_WINDOW; i++) begin
      port_high[i] = 1'b0;
      lane_rst_low[i] = 1'b0;
    end
  end

  // The probes of c2c_tb_probes.sv have counted themselves before the first
  // clock edge. Sign-off compiles the bench without them, since its bench
  // must not look inside the design, and +probes makes them required.
  task automatic probes_decide();
    int found;
    gate_decided = 1'b1;
    found = 0;
    for (int l = 0; l < LANES; l++) begin
      if (gate_probes[l] > 1) begin
        fail($sformatf("lane %0d has %0d clock gate probes", l, gate_probes[l]));
      end
      if (gate_probes[l] == 1) begin
        found++;
      end
    end
    if (gate_strays != 0) begin
      fail($sformatf("%0d clock gate cells outside the lanes", gate_strays));
    end
    if (found == LANES) begin
      gate_on = 1'b1;
    end else if (probes_required || found != 0 || gate_markers != 0) begin
      fail($sformatf("clock gate probes bound in %0d of %0d lanes", found, LANES));
    end

    found = 0;
    for (int k = 0; k < 4; k++) begin
      if (skew_agents[k] > 1) begin
        fail($sformatf("reset synchronizer %0d has %0d skew agents", k, skew_agents[k]));
      end
      if (skew_agents[k] == 1) begin
        found++;
      end
    end
    if (skew_strays != 0) begin
      fail($sformatf("%0d reset synchronizers not in the table of the specification", skew_strays));
    end
    if (found == 4) begin
      skew_found = 4;
    end else if (probes_required || found != 0) begin
      fail($sformatf("skew agents bound in %0d of 4 reset synchronizers", found));
    end
    if (!gate_on && skew_found == 0) begin
      $display("note: no probes, so the lane clock gates are not checked and the reset synchronizers are not skewed");
    end
  endtask

  task automatic skew_set(input bit late_assert, input bit early_release, input bit late_release);
    for (int k = 0; k < 4; k++) begin
      skew_late_assert[k] = late_assert;
      skew_early_release[k] = early_release;
      skew_late_release[k] = late_release;
    end
  endtask

  function automatic int wrap(input int c);
    return ((c % GATE_WINDOW) + GATE_WINDOW) % GATE_WINDOW;
  endfunction

  task automatic gate_cover(input int l, input int from, input int to, input int cause);
    for (int n = from; n <= to; n++) begin
      gate_cause[l][wrap(n)][cause] = 1'b1;
    end
  endtask

  task automatic gate_loosen(input int l, input int from, input int to);
    for (int n = from; n <= to; n++) begin
      gate_loose[l][wrap(n)] = 1'b1;
    end
  endtask

  // First cycle at or after c that presents sum_valid, six cycles after each bc_epoch.
  function automatic int sum_cycle(input int c);
    int first;
    first = gate_e0 + 5;
    if (c <= first) begin
      return first;
    end
    return first + ((c - first + EPOCH - 1) / EPOCH) * EPOCH;
  endfunction

  task automatic gate_pending(input int l, input int from);
    if (gate_e0 < 0) begin
      if (gate_defer_from[l] < 0) begin
        gate_defer_from[l] = from;
      end
      return;
    end
    gate_cover(l, from, sum_cycle(from) - 1, CAUSE_PENDING);
  endtask

  // A region load took effect at the row start in cycle t.
  task automatic gate_region_load(input int t, input bit certain);
    for (int l = 0; l < LANES; l++) begin
      if (certain) begin
        gate_pending(l, t + L_OUT - 2);
      end else if (gate_e0 >= 0) begin
        gate_loosen(l, t + L_OUT - 2, sum_cycle(t + L_OUT - 2) - 1);
      end else begin
        gate_loosen(l, t + L_OUT - 2, t + L_OUT + EPOCH + 6);
      end
    end
  endtask

  // LANE RESET
  // A level taken by the core synchronizer's first flop at edge c is at the
  // lanes in cycle c + 3. A skewed synchronizer moves that by one cycle.
  function automatic bit lane_high(input int c);
    bit high;
    high = port_high[wrap(c - LANE_RESET_LAG)];
    if (skew_late_assert[0]) begin
      high = high | port_high[wrap(c - 1 - LANE_RESET_LAG)];
    end
    if (skew_early_release[0]) begin
      high = high | port_high[wrap(c + 1 - LANE_RESET_LAG)];
    end
    if (skew_late_release[0]) begin
      high = high & port_high[wrap(c - 1 - LANE_RESET_LAG)];
    end
    return high;
  endfunction

  // EDGES SEEN
  // Counted between falling edges, so each count holds exactly the rising
  // edge that ended the previous cycle.
  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      gate_seen[l][wrap(cycle - 1)] = (gate_edges[l] != gate_edges_last[l]);
      if (gate_on && gate_from >= 0 && cycle - 1 >= gate_from && gate_edges[l] - gate_edges_last[l] > 1) begin
        fail($sformatf("lane %0d clock gate gave %0d edges in one cycle", l, gate_edges[l] - gate_edges_last[l]));
      end
      gate_edges_last[l] = gate_edges[l];
    end
  end

  // CAUSES AND VERDICTS
  task automatic gate_step(input int c);
    bit low;
    if (!gate_decided) begin
      probes_decide();
    end
    if (!gate_on) begin
      return;
    end

    // LANE RESET
    port_high[wrap(c)] = (rst_n === 1'b1);
    if (c < LANE_RESET_LAG + 2) begin
      return;
    end
    low = !lane_high(c);
    lane_rst_low[wrap(c)] = low;
    if (skew_found != 0) begin
      if (lane_rst_probed_cycle[c % 16] != c || lane_rst_probed[c % 16] != low) begin
        fail($sformatf("lanes' rst_n in cycle %0d is %0b, the bench expected %0b", c, !lane_rst_probed[c % 16], !low));
      end
    end
    if (low && gate_from < 0) begin
      gate_from = c;
    end
    if (gate_from < 0) begin
      return;
    end
    if (low && !lane_rst_low[wrap(c - 1)]) begin
      gate_e0 = -1;
      for (int l = 0; l < LANES; l++) begin
        gate_defer_from[l] = -1;
        for (int n = c; n < c + GATE_WINDOW - 2 * GATE_LAG; n++) begin
          gate_cause[l][wrap(n)][CAUSE_PENDING] = 1'b0;
          gate_loose[l][wrap(n)] = 1'b0;
        end
      end
    end
    if (!low && e0 >= 0) begin
      gate_e0 = e0;
    end

    for (int l = 0; l < LANES; l++) begin
      if (gate_defer_from[l] >= 0 && gate_e0 >= 0) begin
        gate_cover(l, gate_defer_from[l], sum_cycle(gate_defer_from[l]) - 1, CAUSE_PENDING);
        gate_defer_from[l] = -1;
      end
      if (low) begin
        gate_cover(l, c, c + 8, CAUSE_RESET);
      end
      if (!low && in_valid[l] === 1'b1) begin
        gate_cover(l, c + 1, c + 9, CAUSE_BEAT);
      end
      if (res_valid[l] === 1'b1) begin
        gate_cover(l, c - 7, c + 1, CAUSE_RESULT);
        if (!low) begin
          gate_pending(l, c - 2);
        end
      end
      if (scan_en === 1'b1) begin
        gate_cover(l, c, c, CAUSE_SCAN);
      end
    end

    // AFTER A SCAN SHIFT
    // Where the top or the lanes are netlists, the shift has moved every
    // flop, the lanes' resets among them, so the edges stay unjudged until
    // the core reset that must follow.
    if (scan_shifted && scan_en !== 1'b1 && (gate_markers == 0 || skew_found == 0)) begin
      for (int l = 0; l < LANES; l++) begin
        gate_loosen(l, c, c + 8);
      end
    end

    // VERDICTS
    // Each edge is judged GATE_LAG cycles after it, or later while a pending
    // span still waits for its dump cycle.
    for (int l = 0; l < LANES; l++) begin
      if (gate_next[l] < gate_from) begin
        gate_next[l] = gate_from;
      end
      if (gate_defer_from[l] >= 0 && c - gate_defer_from[l] > GATE_WINDOW / 2) begin
        fail($sformatf("lane %0d clock gate: no epoch boundary known to end a pending dump", l));
        gate_defer_from[l] = -1;
      end
      while (gate_next[l] <= c - GATE_LAG && !(gate_defer_from[l] >= 0 && gate_defer_from[l] <= gate_next[l])) begin
        gate_judge(l, gate_next[l]);
        gate_next[l]++;
      end
    end
  endtask

  task automatic gate_judge(input int l, input int n);
    bit expected;
    bit seen;
    expected = (gate_cause[l][wrap(n)] != '0);
    seen = gate_seen[l][wrap(n)];
    if (!gate_loose[l][wrap(n)]) begin
      gate_judged++;
      if (seen) begin
        gate_delivered++;
      end
      if (seen && gate_cause[l][wrap(n)][CAUSE_SCAN]) begin
        gate_scan_edges++;
      end
      if (seen && !expected) begin
        fail($sformatf("lane %0d clock gate delivered edge %0d, which no cause covers", l, n));
      end
      if (!seen && expected) begin
        fail($sformatf("lane %0d clock gate stopped edge %0d, which is covered by %s", l, n, cause_names(gate_cause[l][wrap(n)])));
      end
    end
    gate_cause[l][wrap(n)] = '0;
    gate_loose[l][wrap(n)] = 1'b0;
  endtask

  function automatic string cause_names(input bit [4:0] cause);
    string names [5];
    string s;
    names[CAUSE_RESET] = "reset";
    names[CAUSE_BEAT] = "beat";
    names[CAUSE_RESULT] = "result";
    names[CAUSE_PENDING] = "pending dump";
    names[CAUSE_SCAN] = "scan_en";
    s = "";
    for (int i = 0; i < 5; i++) begin
      if (cause[i]) begin
        s = (s == "") ? names[i] : {s, ", ", names[i]};
      end
    end
    return s;
  endfunction
