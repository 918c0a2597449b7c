// Formal harness of the TSTAT counters and their read through the ring bridge.
module tstat_formal
  import c2c_pkg::*;
(
  input  logic                clk,
  input  logic                ring_clk,
  input  logic                core_reset_n,      // free core reset, taken at core edges
  input  logic                core_seen_n,       // free core reset as the ring half sees it
  input  logic                ring_release,
  input  logic                seen_release,
  input  logic                req_start,
  input  logic                next_write,
  input  logic [15:0]         next_addr,
  input  logic [63:0]         next_wdata,
  input  logic                accepted,
  input  logic                copy_load,
  input  logic                copy_region,
  input  logic                recipe_grant,
  input  logic [63:0]         recipe_rdata,
  input  logic                pitch_grant,
  input  logic [63:0]         pitch_rdata,
  input  logic                coef_grant,
  input  logic [63:0]         coef_rdata,
  input  logic [REGION_W-1:0] active_id,
  input  logic                waiting,
  input  logic                sticky_perr,
  input  logic                sticky_old_gen,
  input  logic [PITCH_W-1:0]  tracked_pitch,
  input  logic [GEN_W-1:0]    active_gen
);

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_ACCESS = 3'd1;
  localparam logic [1:0] STATUS_DONE  = 2'd0;

  // RESETS
  // The ring reset acts once, at the start, and the core half sees it for
  // three core edges after the ring half has cleared its toggle. The core
  // reset is free throughout.
  logic       ring_rst_n = 1'b0;
  logic       ring_rst_seen_n = 1'b0;
  logic [1:0] ring_reset_edges = 2'd0;
  logic [1:0] seen_reset_edges = 2'd0;
  logic [1:0] settle_edges = 2'd0;
  logic       rst_n;
  logic       core_rst_seen_n;
  logic       started;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && (ring_reset_edges != 2'd3)) begin
      ring_reset_edges <= ring_reset_edges + 2'd1;
    end
    if (ring_release && (ring_reset_edges >= 2'd2)) begin
      ring_rst_n <= 1'b1;
    end
    if (ring_rst_seen_n && (settle_edges != 2'd3)) begin
      settle_edges <= settle_edges + 2'd1;
    end
    core_rst_seen_n <= core_seen_n;
  end

  always_ff @(posedge clk) begin
    if (!ring_rst_seen_n && (ring_reset_edges != 2'd0) && (seen_reset_edges != 2'd3)) begin
      seen_reset_edges <= seen_reset_edges + 2'd1;
    end
    if (seen_release && ring_rst_n && (seen_reset_edges == 2'd3)) begin
      ring_rst_seen_n <= 1'b1;
    end
    rst_n <= core_reset_n;
  end

  assign started = ring_rst_n && ring_rst_seen_n && (settle_edges == 2'd3);

  // RING STATION
  // One request at a time, after start-up. Its fields are loaded before the
  // edge that starts it and held while the bridge has it in flight.
  logic        req_write;
  logic [15:0] req_addr;
  logic [63:0] req_wdata;
  logic        resp_valid;
  logic [1:0]  resp_status;
  logic [63:0] resp_data;

  always_ff @(posedge ring_clk) begin
    if (!u_bridge.ring_busy && !req_start) begin
      req_write <= next_write;
      req_addr  <= next_addr;
      req_wdata <= next_wdata;
    end
  end

  always_comb begin
    assume (!req_start || (started && !u_bridge.ring_busy && !resp_valid));
  end

  // DESIGN
  logic [31:0] tstat;
  logic        track_en;
  logic        par_flip;
  logic        sticky_clear;
  logic        recipe_req;
  logic        pitch_req;
  logic        coef_req;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        ring_pitch_write;
  logic [REGION_W-1:0] ring_pitch_id;

  trk_stat u_stat (
    .clk         (clk),
    .rst_n       (rst_n),
    .accepted    (accepted),
    .copy_load   (copy_load),
    .copy_region (copy_region),
    .tstat       (tstat)
  );

  ring_bridge u_bridge (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_rst_seen_n  (core_rst_seen_n),
    .req_start        (req_start),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .resp_valid       (resp_valid),
    .resp_status      (resp_status),
    .resp_data        (resp_data),
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_rst_seen_n  (ring_rst_seen_n),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .recipe_req       (recipe_req),
    .recipe_grant     (recipe_grant),
    .recipe_rdata     (recipe_rdata),
    .pitch_req        (pitch_req),
    .pitch_grant      (pitch_grant),
    .pitch_rdata      (pitch_rdata),
    .coef_req         (coef_req),
    .coef_grant       (coef_grant),
    .coef_rdata       (coef_rdata),
    .ring_pitch_write (ring_pitch_write),
    .ring_pitch_id    (ring_pitch_id),
    .track_en         (track_en),
    .par_flip         (par_flip),
    .sticky_clear     (sticky_clear),
    .active_id        (active_id),
    .waiting          (waiting),
    .sticky_perr      (sticky_perr),
    .sticky_old_gen   (sticky_old_gen),
    .tracked_pitch    (tracked_pitch),
    .active_gen       (active_gen),
    .tstat            (tstat)
  );

  // COUNTING RULE
  logic        counted = 1'b0;
  logic        reset_before;
  logic        accept_before;
  logic        update_before;
  logic [15:0] accepts_before;
  logic [15:0] updates_before;
  logic [16:0] accepts_next;
  logic [16:0] updates_next;

  always_ff @(posedge clk) begin
    counted        <= 1'b1;
    reset_before   <= !rst_n;
    accept_before  <= accepted;
    update_before  <= copy_load && !copy_region;
    accepts_before <= u_stat.accepts;
    updates_before <= u_stat.updates;
  end

  assign accepts_next = ({1'b0, accepts_before} + 17'(accept_before)) % 17'd65536;
  assign updates_next = ({1'b0, updates_before} + 17'(update_before)) % 17'd65536;

  always_comb begin
    if (counted && reset_before) begin
      assert (u_stat.accepts == 16'd0);
      assert (u_stat.updates == 16'd0);
    end
    if (counted && !reset_before) begin
      assert ({1'b0, u_stat.accepts} == accepts_next);
      assert ({1'b0, u_stat.updates} == updates_next);
    end
  end

  // REQUEST RECORD
  // The core side notes each request that the core half starts, and the
  // counts of its access cycle if it has one. The ring side numbers the
  // requests that it sends, so a response is checked against its own access.
  // A request is a TSTAT access by its address, whatever the bridge decodes.
  logic [3:0]  sent = 4'd0;
  logic [2:0]  state_before;
  logic [3:0]  record_number;
  logic        record_access;
  logic [15:0] record_accepts;
  logic [15:0] record_updates;
  logic        access;
  logic        to_tstat;
  logic        take;

  always_ff @(posedge ring_clk) begin
    if (req_start && core_rst_seen_n) begin
      sent <= sent + 4'd1;
    end
  end

  assign access   = (u_bridge.state == STATE_ACCESS) && u_bridge.in_access;
  assign to_tstat = (req_addr == 16'h0303);

  always_ff @(posedge clk) begin
    state_before <= u_bridge.state;
    if ((state_before == STATE_IDLE) && (u_bridge.state != STATE_IDLE)) begin
      record_number <= sent;
      record_access <= 1'b0;
    end
    if (access) begin
      record_access  <= 1'b1;
      record_accepts <= u_stat.accepts;
      record_updates <= u_stat.updates;
    end
  end

  // TSTAT RESPONSE
  // Checked at the ring edge where the ring half takes the response.
  assign take = u_bridge.ring_busy && (u_bridge.ack_sync != u_bridge.ack_seen);

  always_ff @(posedge ring_clk) begin
    if (started && take) begin
      assert (record_number == sent);
      if (record_access && to_tstat) begin
        assert (u_bridge.core_status == STATUS_DONE);
      end
      if (record_access && to_tstat && !req_write) begin
        assert (u_bridge.core_data == {32'd0, record_accepts, record_updates});
      end
      if (record_access && to_tstat && req_write) begin
        assert (u_bridge.core_data == 64'd0);
      end
    end
  end

  // A write to TSTAT changes no control bit and asks for no memory.
  logic write_before = 1'b0;
  logic track_en_before;
  logic par_flip_before;

  always_ff @(posedge clk) begin
    write_before    <= access && to_tstat && req_write;
    track_en_before <= track_en;
    par_flip_before <= par_flip;
  end

  always_comb begin
    if (access && to_tstat) begin
      assert (!sticky_clear && !recipe_req && !pitch_req && !coef_req);
    end
    if (write_before) begin
      assert ((track_en == track_en_before) && (par_flip == par_flip_before));
    end
  end

  // ACCESS TIMING
  // took_1 to took_3 mark the cycles one to three core edges after the edge
  // at which u_req_sync's first flop takes a new toggle.
  logic took_1 = 1'b0;
  logic took_2 = 1'b0;
  logic took_3 = 1'b0;
  logic access_before;

  always_ff @(posedge clk) begin
    took_1        <= started && (u_bridge.req_toggle != u_bridge.u_req_sync.sync_q1);
    took_2        <= took_1;
    took_3        <= took_2 && rst_n && ring_rst_seen_n;
    access_before <= (u_bridge.state == STATE_ACCESS);
  end

  always_comb begin
    if (took_2) begin
      assert (u_bridge.state == STATE_IDLE);
    end
    if (took_3) begin
      assert (u_bridge.state == STATE_ACCESS);
    end
    if (started && (u_bridge.state == STATE_ACCESS) && !access_before) begin
      assert (took_3);
    end
  end

  // COVER
  always_ff @(posedge ring_clk) begin
    if (started && take && record_access && to_tstat) begin
      cover (!req_write && (record_accepts != 16'd0) && (record_updates != 16'd0));
      cover (req_write);
    end
  end

  always_comb begin
    cover (counted && !reset_before && (accepts_before == 16'hffff) && (u_stat.accepts == 16'd0));
    cover (took_3 && to_tstat);
  end

endmodule
