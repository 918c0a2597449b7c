  // RING FRAME FIELDS
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_RESP = 2;
  localparam int KIND_RESERVED = 3;
  localparam int ST_DONE = 0;
  localparam int ST_ADDR = 1;
  localparam int ST_RESET = 2;
  localparam int ST_DROP = 3;
  localparam int ST_NONE = -1;

  localparam int A_RECIPE = 32'h0000;
  localparam int A_PITCH = 32'h0100;
  localparam int A_COEF = 32'h0200;
  localparam int A_CTRL = 32'h0300;
  localparam int A_STATUS = 32'h0301;
  localparam int A_TRACK = 32'h0302;
  localparam int A_TSTAT = 32'h0303;

  // RING MONITOR STATE
  bit ring_in_reset = 1'b0;
  bit ring_reset_seen = 1'b0;
  int ring_reset_start = 0;
  int ring_resets = 0;
  bit ring_judged = 1'b0;
  bit ring_scan_shifted = 1'b0;
  logic [127:0] frame_words = '0;
  int frame_length = 0;
  bit frame_busy = 1'b0;
  logic [127:0] response_words [16];
  int response_length [16];
  int response_head = 0;
  int response_tail = 0;
  int forward_cycle [256];
  logic [15:0] forward_data [256];
  int forward_head = 0;
  int forward_tail = 0;
  bit ring_waiting = 1'b0;
  bit ring_junk = 1'b0;
  int ring_requests = 0;
  int ring_forwarded = 0;
  int ring_timeout = RING_TIMEOUT;
  int frame_start_ring = 0;                   // ring cycles of the header and of the closing idle word
  int frame_close_ring = 0;                   // of the last frame driven
  bit ring_lock = 1'b0;                       // a request is open, so another process waits
  int tstat_hold = 0;                         // ring phases that the background reads leave alone
  bit request_open = 1'b0;                    // the last request's frame is driven, its access not yet placed
  int request_kind = 0;
  int request_addr = 0;
  logic [63:0] request_data = '0;
  int request_access = 0;                     // first of the two core cycles that hold the last request's access

  initial begin
    for (int i = 0; i < 16; i++) begin
      response_words[i] = '0;
      response_length[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      forward_cycle[i] = 0;
      forward_data[i] = '0;
    end

    // The ring agent is started here rather than in an initial block of its
    // own. A simulator that seeds each process's random generator by its
    // place in the source would otherwise give every later process new seeds.
    fork
      ring_agent();
    join_none
  end

  // RING MONITOR
  always @(posedge ring_clk) begin
    ring_step();
  end

  task automatic ring_step();
    int r;
    r = ring_cycle;
    if (ring_rst_n !== 1'b1) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_seen = 1'b1;
        ring_reset_start = r;
        ring_resets++;
        if (verbose) begin
          $display("ring %0d: ring_rst_n low", r);
        end
        frame_busy = 1'b0;
        frame_length = 0;
        forward_head = forward_tail;
      end
    end else if (ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_scan_shifted = 1'b0;
      if (verbose) begin
        $display("ring %0d: ring_rst_n high", r);
      end
    end
    if (scan_en === 1'b1) begin
      ring_scan_shifted = 1'b1;
    end
    ring_judged = ring_reset_seen && (r >= ring_reset_start + RING_QUIET) && !ring_scan_shifted;
    if (verbose && (ring_in_valid == 1'b1 || ring_out_valid == 1'b1)) begin
      $display("ring %0d core %0d: in %0b %h out %0b %h rst %0b core rst %0b", r, cycle, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data, ring_rst_n, rst_n);
    end

    if (ring_judged) begin
      if ($isunknown(ring_out_valid) || $isunknown(ring_out_data)) begin
        fail("ring output is unknown");
      end
      if (ring_in_reset && ring_out_valid == 1'b1) begin
        fail("ring_out_valid during ring reset");
      end
    end

    // FORWARDED WORDS
    if (forward_head != forward_tail && forward_cycle[forward_head] < r) begin
      fail($sformatf("forwarded ring word %h expected in ring cycle %0d never came", forward_data[forward_head], forward_cycle[forward_head]));
      forward_head = (forward_head + 1) % 256;
    end
    if (forward_head != forward_tail && forward_cycle[forward_head] == r) begin
      if (ring_out_valid != 1'b1 || ring_out_data != forward_data[forward_head]) begin
        fail($sformatf("forwarded ring word: valid %0b data %h, expected %h two cycles after it arrived",
                       ring_out_valid, ring_out_data, forward_data[forward_head]));
      end
      forward_head = (forward_head + 1) % 256;
      ring_forwarded++;
      if (frame_busy) begin
        ring_frame_done();
      end
    end else if (ring_judged && ring_out_valid == 1'b1) begin
      if (!frame_busy) begin
        frame_busy = 1'b1;
        frame_length = 0;
        frame_words = '0;
      end
      if (frame_length < 8) begin
        frame_words[16*frame_length +: 16] = ring_out_data;
      end
      frame_length++;
    end else begin
      if (frame_busy) begin
        ring_frame_done();
      end
    end
    ring_cycle = r + 1;
  endtask

  task automatic ring_frame_done();
    frame_busy = 1'b0;
    if (!ring_waiting) begin
      fail($sformatf("ring frame of %0d words with header %h came when no request was open", frame_length, frame_words[15:0]));
      return;
    end
    if ((response_tail + 1) % 16 == response_head) begin
      fail("ring response queue overflow");
      return;
    end
    response_words[response_tail] = frame_words;
    response_length[response_tail] = frame_length;
    response_tail = (response_tail + 1) % 16;
  endtask

  // FRAME DRIVER
  function automatic logic [15:0] header(input int hop, input int kind, input int status);
    logic [15:0] w;
    w = '0;
    w[15:12] = hop[3:0];
    w[11:10] = kind[1:0];
    w[9:8] = status[1:0];
    return w;
  endfunction

  // Word i of a frame. Words that the station must forward are checked two cycles later.
  task automatic frame_word(input logic [15:0] words [8], input int i, input bit forward);
    logic [15:0] w;
    ring_in_valid = 1'b1;
    ring_in_data = words[i];
    if (i == 0) begin
      frame_start_ring = ring_cycle;
    end
    if (forward) begin
      w = words[i];
      if (i == 0 && words[0][11:10] != 2'd2) begin
        w[15:12] = words[0][15:12] - 4'd1;
      end
      forward_cycle[forward_tail] = ring_cycle + 2;
      forward_data[forward_tail] = w;
      forward_tail = (forward_tail + 1) % 256;
    end
  endtask

  task automatic frame_close();
    ring_in_valid = 1'b0;
    ring_in_data = ring_junk ? 16'($urandom) : 16'h0;
    frame_close_ring = ring_cycle;
  endtask

  task automatic ring_drive(input logic [15:0] words [8], input int n, input bit forward);
    for (int i = 0; i < n; i++) begin
      @(negedge ring_clk);
      frame_word(words, i, forward);
    end
    @(negedge ring_clk);
    frame_close();
  endtask

  task automatic ring_idle(input int n);
    repeat (n) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = ring_junk ? 16'($urandom) : 16'h0;
    end
  endtask

  // Waits for the station's response frame. Status is ST_NONE when none came.
  task automatic ring_wait(input int timeout, input int resets_before, output int status,
                           output logic [127:0] words, output int len);
    int t;
    t = 0;
    status = ST_NONE;
    words = '0;
    len = 0;
    while (response_head == response_tail && t < timeout && ring_resets == resets_before) begin
      ring_edge();
      t++;
    end
    if (response_head == response_tail) begin
      return;
    end
    words = response_words[response_head];
    len = response_length[response_head];
    response_head = (response_head + 1) % 16;
    if (words[11:10] != 2'd2 || words[7:0] != 8'h0) begin
      fail($sformatf("ring response header %h is not a response", words[15:0]));
    end
    status = int'(words[9:8]);
  endtask

  // ACCESS WINDOW
  // The station starts a request at the ring edge that ends the second ring
  // cycle after its last word, and the core access is in the second or third
  // core cycle after the first clk edge that follows. This follows clk as well
  // as ring_clk, so it runs beside the ring agent, which keeps to one edge.
  initial begin
    realtime edge_time;
    forever begin
      wait (request_open);
      @(negedge ring_in_valid);
      repeat (2) begin
        @(posedge ring_clk);
      end
      edge_time = $realtime;
      @(posedge clk);
      if ($realtime == edge_time) begin
        @(posedge clk);
      end
      @(negedge clk);
      request_access = cycle + 2;
      request_open = 1'b0;
      tstat_request(request_kind, request_addr, request_data);
    end
  end

  // RING AGENT
  // Every request drives its frame and takes its response in this one
  // process, so that it is compiled once and not at every call. The agent has
  // waited on every falling ring_clk edge since time 0, so it takes each edge
  // before any caller. A request starts on the first edge after the one it was
  // asked in, where the caller would have driven its first word. The caller
  // takes and frees the lock and waits on the same edges, so it goes on in its
  // own place once the request is done, and the lock passes as it did before.
  localparam int CALL_REQUEST = 0;
  localparam int CALL_WRITE = 1;              // keeps the bench copies
  localparam int CALL_WRITE_DONE = 2;         // keeps them and wants the status done
  localparam int CALL_READ = 3;               // wants the status done
  localparam int CALL_EXPECT = 4;             // and the data under the mask

  int ring_asked = 0;
  int ring_served = 0;
  realtime ring_ask_time = 0.0;
  realtime ring_edge_time = -1.0;             // last edge that the agent spent on a request
  int ring_ask_mode = CALL_REQUEST;
  int ring_ask_kind = 0;
  int ring_ask_hop = 0;
  int ring_ask_addr = 0;
  logic [63:0] ring_ask_data = '0;
  logic [63:0] ring_ask_expected = '0;
  logic [63:0] ring_ask_mask = '0;
  int ring_ask_start = 0;
  int ring_ask_resets = 0;
  int ring_answer_status = ST_NONE;
  logic [63:0] ring_answer_data = '0;
  string ring_random = "";                    // random state that the request draws from

  task automatic ring_edge();
    @(negedge ring_clk);
    ring_edge_time = $realtime;
  endtask

  task automatic ring_agent();
    forever begin
      @(negedge ring_clk);
      if (ring_served != ring_asked && ring_ask_time < $realtime) begin
        ring_edge_time = $realtime;
        `ifndef VERILATOR
        process::self().set_randstate(ring_random);
        `endif
        ring_serve();
        `ifndef VERILATOR
        ring_random = process::self().get_randstate();
        `endif
        ring_served = ring_asked;
      end
    end
  endtask

  // The request from its first word on.
  task automatic ring_serve();
    logic [15:0] words [8];
    logic [127:0] resp;
    logic [63:0] rdata;
    int status;
    int len;
    int n;
    for (int i = 0; i < 8; i++) begin
      words[i] = '0;
    end
    words[0] = header(ring_ask_hop, ring_ask_kind, 0);
    words[1] = ring_ask_addr[15:0];
    n = 2;
    if (ring_ask_kind == KIND_WRITE) begin
      words[2] = ring_ask_data[15:0];
      words[3] = ring_ask_data[31:16];
      words[4] = ring_ask_data[47:32];
      words[5] = ring_ask_data[63:48];
      n = 6;
    end
    for (int i = 0; i < n; i++) begin
      if (i > 0) begin
        ring_edge();
      end
      frame_word(words, i, 1'b0);
    end
    ring_edge();
    frame_close();
    ring_wait(ring_timeout, ring_ask_resets, status, resp, len);
    ring_waiting = 1'b0;
    tstat_response(status);
    rdata = resp[79:16];
    ring_answer_status = status;
    ring_answer_data = rdata;

    // RESPONSE LENGTH
    if (status != ST_NONE) begin
      if (ring_ask_kind == KIND_WRITE && len != 1) begin
        fail($sformatf("write response to %h has %0d words", ring_ask_addr, len));
      end
      if (ring_ask_kind == KIND_READ && (status == ST_DONE || status == ST_DROP) && len != 5) begin
        fail($sformatf("read response to %h has %0d words", ring_ask_addr, len));
      end
      if (ring_ask_kind == KIND_READ && len != 1 && len != 5) begin
        fail($sformatf("read response to %h has %0d words", ring_ask_addr, len));
      end
    end

    // COPIES AND CHECKS OF THE CALLER
    if (ring_ask_mode == CALL_WRITE || ring_ask_mode == CALL_WRITE_DONE) begin
      copies_after(ring_ask_addr, ring_ask_data, ring_ask_start, status);
    end
    if (ring_ask_mode == CALL_WRITE_DONE && status != ST_DONE) begin
      fail($sformatf("ring write to %h answered with status %0d", ring_ask_addr, status));
    end
    if ((ring_ask_mode == CALL_READ || ring_ask_mode == CALL_EXPECT) && status != ST_DONE) begin
      fail($sformatf("ring read of %h answered with status %0d", ring_ask_addr, status));
    end
    if (ring_ask_mode == CALL_EXPECT && (rdata & ring_ask_mask) != (ring_ask_expected & ring_ask_mask)) begin
      fail($sformatf("ring read of %h gave %h, expected %h under mask %h", ring_ask_addr, rdata, ring_ask_expected,
                     ring_ask_mask));
    end
  endtask

  // Hands a request to the agent and waits until it is done. A simulator that
  // gives each process its own random generator needs the caller's random
  // state handed over, so that the request draws the numbers that the caller
  // would have drawn. Under Verilator every process shares one generator.
  task automatic ring_call(input int mode, input int kind, input int hop, input int addr, input logic [63:0] data,
                           input logic [63:0] expected, input logic [63:0] mask, input int start,
                           output int status, output logic [63:0] rdata);
    int ticket;
    while (ring_lock) begin
      @(negedge ring_clk);
    end
    ring_lock = 1'b1;
    tstat_request_begin(kind, addr, data);
    ring_ask_resets = ring_resets;
    ring_waiting = 1'b1;
    ring_requests++;
    ring_ask_mode = mode;
    ring_ask_kind = kind;
    ring_ask_hop = hop;
    ring_ask_addr = addr;
    ring_ask_data = data;
    ring_ask_expected = expected;
    ring_ask_mask = mask;
    ring_ask_start = start;
    `ifndef VERILATOR
    ring_random = process::self().get_randstate();
    `endif
    ring_ask_time = $realtime;
    ring_asked++;
    ticket = ring_asked;

    // The agent has handled the edge before this process looks, except on a
    // simulator that orders the two differently.
    while (ring_served != ticket) begin
      @(negedge ring_clk);
      if (ring_edge_time != $realtime) begin
        @(ring_edge_time);
      end
    end
    `ifndef VERILATOR
    process::self().set_randstate(ring_random);
    `endif
    ring_lock = 1'b0;
    status = ring_answer_status;
    rdata = ring_answer_data;
  endtask

  // One request with its response.
  task automatic ring_request(input int kind, input int hop, input int addr, input logic [63:0] data,
                              output int status, output logic [63:0] rdata);
    ring_call(CALL_REQUEST, kind, hop, addr, data, '0, '0, 0, status, rdata);
  endtask

  // WRITES WITH THE BENCH COPIES KEPT
  task automatic copies_before(input int addr, input logic [63:0] data, input int start);
    int k;
    if (addr >= A_COEF && addr < A_COEF + 128) begin
      k = addr - A_COEF;
      coef_old[k] = coef_new[k];
      coef_old_known[k] = coef_known[k];
      coef_new[k] = data[COEF_BITS-1:0];
      coef_known[k] = 1'b1;
      coef_wr_start[k] = start;
      coef_wr_done[k] = 32'h7fffffff;
    end
    if (addr == A_CTRL) begin
      if (ctrl_trk_en != int'(data[0])) begin
        ctrl_trk_en = 2;
      end
      if (ctrl_par_flip != int'(data[1])) begin
        ctrl_par_flip = 2;
      end

      // Only TRACK_EN stops the pitch check. The Newton step follows PERR_USE
      // and the parity errors of each dump, which the bench knows by cycle.
      if (ctrl_trk_en == 2) begin
        disturb();
      end
    end
  endtask

  task automatic copies_after(input int addr, input logic [63:0] data, input int start, input int status);
    int r;
    if (status == ST_DONE || status == ST_DROP) begin
      if (addr >= A_RECIPE && addr < A_RECIPE + 256) begin
        recipe[addr - A_RECIPE] = data;
        recipe_known[addr - A_RECIPE] = 1'b1;
      end
      if (addr >= A_PITCH && addr < A_PITCH + 256) begin
        r = addr - A_PITCH;
        saved_pitch[r] = int'(data[27:0]);
        saved_known[r] = 1'b1;
        if (r == trk_region) begin
          active_newer = 1'b1;
        end
        if (select_pending && r == select_region) begin
          select_newer = 1'b1;
        end
        for (int i = 0; i < prior_n; i++) begin
          if (r == prior_region[i]) begin
            prior_newer[i] = 1'b1;
          end
        end
        if (r == trk_region && !core_in_reset && !select_pending) begin
          select_begin(r, start, cycle);
          tstat_ring_select(start, cycle);
        end
        tstat_ring_close();
      end
      if (addr >= A_COEF && addr < A_COEF + 128) begin
        coef_wr_done[addr - A_COEF] = cycle;
      end
      if (addr == A_CTRL) begin
        if (ctrl_trk_en != int'(data[0])) begin
          disturb();
        end
        ctrl_trk_en = int'(data[0]);
        ctrl_par_flip = int'(data[1]);
      end
    end else begin
      if (addr >= A_RECIPE && addr < A_RECIPE + 256) begin
        recipe_known[addr - A_RECIPE] = 1'b0;
      end
      if (addr >= A_PITCH && addr < A_PITCH + 256) begin
        saved_known[addr - A_PITCH] = 1'b0;
        tstat_ring_close();
      end
      if (addr >= A_COEF && addr < A_COEF + 128) begin
        coef_known[addr - A_COEF] = 1'b0;
        coef_wr_done[addr - A_COEF] = cycle;
      end
      if (addr == A_CTRL) begin
        ctrl_trk_en = 0;
        ctrl_par_flip = 0;
      end
    end
  endtask

  task automatic ring_write_status(input int addr, input logic [63:0] data, output int status);
    logic [63:0] unused;
    int start;
    start = cycle;
    copies_before(addr, data, start);
    ring_call(CALL_WRITE, KIND_WRITE, 0, addr, data, '0, '0, start, status, unused);
  endtask

  task automatic ring_write(input int addr, input logic [63:0] data);
    logic [63:0] unused;
    int status;
    int start;
    start = cycle;
    copies_before(addr, data, start);
    ring_call(CALL_WRITE_DONE, KIND_WRITE, 0, addr, data, '0, '0, start, status, unused);
  endtask

  task automatic ring_read(input int addr, output logic [63:0] data);
    int status;
    ring_call(CALL_READ, KIND_READ, 0, addr, '0, '0, '0, 0, status, data);
  endtask

  task automatic ring_expect(input int addr, input logic [63:0] expected, input logic [63:0] mask);
    logic [63:0] data;
    int status;
    ring_call(CALL_EXPECT, KIND_READ, 0, addr, '0, expected, mask, 0, status, data);
  endtask

  // Expected read-back of an address from the bench copies; mask 0 when unknown.
  task automatic ring_model(input int addr, output logic [63:0] expected, output logic [63:0] mask);
    expected = '0;
    mask = '0;
    if (addr >= A_RECIPE && addr < A_RECIPE + 256 && recipe_known[addr - A_RECIPE]) begin
      expected = recipe[addr - A_RECIPE];
      mask = '1;
    end
    if (addr >= A_PITCH && addr < A_PITCH + 256 && saved_known[addr - A_PITCH]) begin
      expected = 64'(saved_pitch[addr - A_PITCH]);
      mask = '1;
    end
    if (addr >= A_COEF && addr < A_COEF + 128 && coef_known[addr - A_COEF]) begin
      expected = 64'(coef_new[addr - A_COEF]);
      mask = (COEF_BITS == 64) ? '1 : ((64'd1 << COEF_BITS) - 64'd1);
    end
  endtask
