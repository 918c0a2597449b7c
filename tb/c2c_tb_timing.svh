  // RING RESPONSE TIME
  localparam int CLK_HISTORY = 1024;          // clk edges kept, about 100 ring cycles
  localparam int RING_HISTORY = 64;
  localparam int REQUEST_EXIT = 4;            // ring cycles after a reset rises from which requests are served
  localparam int A_TABLE_END = 32'h0280;      // reads below take seven core edges to their acknowledge

  realtime clk_edge_at [CLK_HISTORY];
  int clk_edges = 0;
  realtime ring_edge_at [RING_HISTORY];
  int timing_cycle = 0;                       // ring cycle that the next ring_clk edge ends
  bit timing_exact = 1'b0;                    // every response must come at its bound

  // reset exits
  realtime core_rise_time = 0.0;
  realtime ring_rise_time = 0.0;
  bit core_rise_open = 1'b0;
  bit ring_rise_open = 1'b0;
  int core_rise_cycle = -1;                   // ring cycle of the last rise, the later one at a ring edge
  int ring_rise_cycle = -1;
  bit core_scan_dirty = 1'b0;                 // scan_en came after the reset's last rise
  bit ring_scan_dirty = 1'b0;

  // frames at the ports
  bit in_busy = 1'b0;
  int in_start = 0;
  int in_length = 0;
  logic [15:0] in_header = '0;
  logic [15:0] in_address = '0;
  bit out_busy = 1'b0;

  // open request
  bit timing_open = 1'b0;
  bit timing_clean = 1'b0;
  bit timing_read = 1'b0;
  int timing_addr = 0;
  int timing_edges = 0;                       // clk edges from the hand-over to the acknowledge
  int timing_close = 0;
  int timing_header = -1;
  int timing_early = -1;                      // bound with coincident edges counted as after
  int timing_late = -1;                       // and as before

  // counts
  int timing_requests = 0;
  int timing_skipped = 0;
  int timing_checked = 0;
  int timing_at_bound = 0;
  int timing_two_answers = 0;
  int timing_table_reads = 0;
  int timing_crossed = 0;

  initial begin
    for (int i = 0; i < CLK_HISTORY; i++) begin
      clk_edge_at[i] = 0.0;
    end
    for (int i = 0; i < RING_HISTORY; i++) begin
      ring_edge_at[i] = 0.0;
    end
  end

  always @(posedge clk) begin
    clk_edge_at[clk_edges % CLK_HISTORY] = $realtime;
    clk_edges++;
  end

  // RESETS AND SCAN
  // Requests are judged from the specification's reset exits on, and one is
  // skipped when a reset or scan_en moves before its header. A reset error or
  // an abandoned request may come at any time, and scan shifts every flop of
  // the bridge.
  always @(rst_n) begin
    if (rst_n === 1'b1) begin
      core_rise_time = $realtime;
      core_rise_open = 1'b1;
      core_scan_dirty = 1'b0;
    end
    timing_disturb();
  end

  always @(ring_rst_n) begin
    if (ring_rst_n === 1'b1) begin
      ring_rise_time = $realtime;
      ring_rise_open = 1'b1;
      ring_scan_dirty = 1'b0;
    end
    timing_disturb();
  end

  always @(posedge scan_en) begin
    core_scan_dirty = 1'b1;
    ring_scan_dirty = 1'b1;
    timing_disturb();
  end

  task automatic timing_disturb();
    if (timing_open && timing_header < 0) begin
      timing_clean = 1'b0;
    end
  endtask

  function automatic bit timing_quiet(input int start, input int close);
    if (core_rise_open || ring_rise_open || core_rise_cycle < 0 || ring_rise_cycle < 0) begin
      return 1'b0;
    end
    if (rst_n !== 1'b1 || ring_rst_n !== 1'b1 || core_scan_dirty || ring_scan_dirty) begin
      return 1'b0;
    end
    return close >= core_rise_cycle + REQUEST_EXIT && start >= ring_rise_cycle + REQUEST_EXIT;
  endfunction

  // BOUND
  function automatic bit edge_after(input realtime edge_time, input realtime from, input bit at_once);
    return at_once ? (edge_time >= from) : (edge_time > from);
  endfunction

  // Ring cycle of the earliest header, or -1 while it is not yet decided. At
  // ring edge r only the edges before r are used, because an edge of the
  // other clock at the same time may not be recorded yet. A header seen at
  // the edge that ends its cycle then finds the bound decided exactly when it
  // is not early.
  function automatic int timing_bound(input bit at_once, input int r);
    realtime handoff;
    realtime ack;
    int first;
    int count;
    if (r < timing_close + 3) begin
      return -1;
    end
    handoff = ring_edge_at[(timing_close + 1) % RING_HISTORY];
    first = clk_edges;
    while (first > 0 && first > clk_edges - CLK_HISTORY && edge_after(clk_edge_at[(first - 1) % CLK_HISTORY], handoff, at_once)) begin
      first--;
    end
    if (first + timing_edges - 1 >= clk_edges) begin
      return -1;
    end
    ack = clk_edge_at[(first + timing_edges - 1) % CLK_HISTORY];
    count = 0;
    for (int i = timing_close + 2; i < r; i++) begin
      if (edge_after(ring_edge_at[i % RING_HISTORY], ack, at_once)) begin
        count++;
        if (count == 4) begin
          return i + 1;
        end
      end
    end
    return -1;
  endfunction

  // MONITOR
  always @(posedge ring_clk) begin
    timing_step();
  end

  task automatic timing_step();
    int r;
    r = timing_cycle;
    ring_edge_at[r % RING_HISTORY] = $realtime;
    if (core_rise_open && $realtime > core_rise_time) begin
      core_rise_open = 1'b0;
      core_rise_cycle = r;
    end
    if (ring_rise_open && $realtime > ring_rise_time) begin
      ring_rise_open = 1'b0;
      ring_rise_cycle = r;
    end

    // REQUEST FRAMES
    // Any other frame while a request waits for its header is forwarded or
    // dropped, and may hold the station's output, so the request is skipped.
    if (ring_in_valid === 1'b1) begin
      if (!in_busy) begin
        in_busy = 1'b1;
        in_start = r;
        in_length = 0;
        timing_disturb();
      end
      if (in_length == 0) begin
        in_header = ring_in_data;
      end
      if (in_length == 1) begin
        in_address = ring_in_data;
      end
      in_length++;
    end else if (in_busy) begin
      in_busy = 1'b0;
      timing_frame_closed(r);
    end

    // RESPONSE HEADER
    if (ring_out_valid === 1'b1 && !out_busy && timing_open && timing_header < 0 && r > timing_close) begin
      timing_header = r;
    end
    out_busy = (ring_out_valid === 1'b1);

    if (timing_open) begin
      if (timing_early < 0) begin
        timing_early = timing_bound(1'b1, r);
      end
      if (timing_late < 0) begin
        timing_late = timing_bound(1'b0, r);
      end
      if (timing_header >= 0 && !timing_clean) begin
        timing_skipped++;
        timing_open = 1'b0;
      end else if (timing_header >= 0 && timing_early >= 0) begin
        timing_judge();
        timing_open = 1'b0;
      end
    end
    timing_cycle = r + 1;
  endtask

  task automatic timing_frame_closed(input int r);
    int kind;
    bit request;
    kind = int'(in_header[11:10]);
    request = in_header[15:12] == 4'd0 && ((kind == KIND_READ && in_length == 2) || (kind == KIND_WRITE && in_length == 6));
    if (!request) begin
      return;
    end
    timing_requests++;
    if (timing_open) begin
      timing_skipped++;
    end
    timing_clean = !timing_open && timing_quiet(in_start, r);
    timing_open = 1'b1;
    timing_read = (kind == KIND_READ);
    timing_addr = int'(in_address);
    timing_edges = (timing_read && timing_addr < A_TABLE_END) ? 7 : 5;
    timing_close = r;
    timing_header = -1;
    timing_early = -1;
    timing_late = -1;
  endtask

  // A late bound of -1 lies beyond the header, as the bounds are found in order.
  task automatic timing_judge();
    string what;
    string expected;
    what = $sformatf("write to %h closed in ring cycle %0d", 16'(timing_addr), timing_close);
    if (timing_read) begin
      what = $sformatf("read of %h closed in ring cycle %0d", 16'(timing_addr), timing_close);
    end
    expected = $sformatf("%0d", timing_early);
    if (timing_late != timing_early) begin
      expected = $sformatf("%0d or %0d", timing_early, timing_late);
    end
    timing_checked++;
    if (timing_early != timing_late) begin
      timing_two_answers++;
    end
    if (timing_edges == 7) begin
      timing_table_reads++;
      if (timing_early > timing_close + 6) begin
        timing_crossed++;
      end
    end
    if (timing_header < timing_early) begin
      fail($sformatf("ring response to the %s came in ring cycle %0d, the earliest is %0d", what, timing_header, timing_early));
    end else if (timing_late >= 0 && timing_header > timing_late) begin
      if (timing_exact) begin
        fail($sformatf("ring response to the %s came in ring cycle %0d, expected in %s", what, timing_header, expected));
      end
    end else begin
      timing_at_bound++;
    end
    if (verbose) begin
      $display("ring %0d: response to the %s, bound %0d (%0d)", timing_header, what, timing_early, timing_late);
    end
  endtask
