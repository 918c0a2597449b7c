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

  // Drives a frame; words that the station must forward are checked two cycles later.
  task automatic ring_drive(input logic [15:0] words [8], input int n, input bit forward);
    logic [15:0] w;
    for (int i = 0; i < n; i++) begin
      @(negedge ring_clk);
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
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = ring_junk ? 16'($urandom) : 16'h0;
    frame_close_ring = ring_cycle;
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
      @(negedge ring_clk);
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
  // core cycle after the first clk edge that follows. This runs beside the
  // requests, since every request is written out where it is called.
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

  // One request with its response.
  task automatic ring_request(input int kind, input int hop, input int addr, input logic [63:0] data,
                              output int status, output logic [63:0] rdata);
    logic [15:0] words [8];
    logic [127:0] resp;
    int len;
    int n;
    int count_before;
    for (int i = 0; i < 8; i++) begin
      words[i] = '0;
    end
    words[0] = header(hop, kind, 0);
    words[1] = addr[15:0];
    n = 2;
    if (kind == KIND_WRITE) begin
      words[2] = data[15:0];
      words[3] = data[31:16];
      words[4] = data[47:32];
      words[5] = data[63:48];
      n = 6;
    end
    while (ring_lock) begin
      @(negedge ring_clk);
    end
    ring_lock = 1'b1;
    tstat_request_begin(kind, addr, data);
    count_before = ring_resets;
    ring_waiting = 1'b1;
    ring_requests++;
    ring_drive(words, n, 1'b0);
    ring_wait(ring_timeout, count_before, status, resp, len);
    ring_waiting = 1'b0;
    ring_lock = 1'b0;
    tstat_response(status);
    rdata = resp[79:16];
    if (status == ST_NONE) begin
      return;
    end
    if (kind == KIND_WRITE && len != 1) begin
      fail($sformatf("write response to %h has %0d words", addr, len));
    end
    if (kind == KIND_READ && (status == ST_DONE || status == ST_DROP) && len != 5) begin
      fail($sformatf("read response to %h has %0d words", addr, len));
    end
    if (kind == KIND_READ && len != 1 && len != 5) begin
      fail($sformatf("read response to %h has %0d words", addr, len));
    end
  endtask

  // WRITES WITH THE BENCH COPIES KEPT
  task automatic ring_write_status(input int addr, input logic [63:0] data, output int status);
    logic [63:0] unused;
    int k;
    int r;
    int start;
    start = cycle;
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
      disturb();
    end
    ring_request(KIND_WRITE, 0, addr, data, status, unused);
    if (status == ST_DONE || status == ST_DROP) begin
      if (addr >= A_RECIPE && addr < A_RECIPE + 256) begin
        recipe[addr - A_RECIPE] = data;
        recipe_known[addr - A_RECIPE] = 1'b1;
      end
      if (addr >= A_PITCH && addr < A_PITCH + 256) begin
        r = addr - A_PITCH;
        saved_pitch[r] = int'(data[27:0]);
        saved_known[r] = 1'b1;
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
        ctrl_trk_en = int'(data[0]);
        ctrl_par_flip = int'(data[1]);
        disturb();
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

  task automatic ring_write(input int addr, input logic [63:0] data);
    int status;
    ring_write_status(addr, data, status);
    if (status != ST_DONE) begin
      fail($sformatf("ring write to %h answered with status %0d", addr, status));
    end
  endtask

  task automatic ring_read(input int addr, output logic [63:0] data);
    int status;
    ring_request(KIND_READ, 0, addr, '0, status, data);
    if (status != ST_DONE) begin
      fail($sformatf("ring read of %h answered with status %0d", addr, status));
    end
  endtask

  task automatic ring_expect(input int addr, input logic [63:0] expected, input logic [63:0] mask);
    logic [63:0] data;
    ring_read(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("ring read of %h gave %h, expected %h under mask %h", addr, data, expected, mask));
    end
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
