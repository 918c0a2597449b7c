// Formal miter of the gated line buffer against its release 1.2 form.
module linebuf_gate_formal
  import c2c_pkg::*;
(
  input  logic                         clk,
  input  logic                         next_rst_n,
  input  logic                         next_scan_en,
  input  logic                         next_wr_valid,
  input  logic [WORD_ADDR_W-1:0]       next_wr_word,
  input  logic [LINE_W-1:0]            next_wr_data,
  input  logic [1:0]                   next_near_active,
  input  logic [1:0]                   next_near_clear,
  input  logic                         next_near_first,
  input  logic [1:0][WORD_ADDR_W-1:0]  next_near_head,
  input  logic [1:0][2:0]              next_near_avail,
  input  logic                         next_far_active,
  input  logic                         next_far_flush,
  input  logic [WORD_ADDR_W-1:0]       next_far_head,
  input  logic                         next_near_sel_ring,
  input  logic [WORD_ADDR_W-1:0]       next_near_sel_word,
  input  logic                         next_near_sel_half,
  input  logic [WORD_ADDR_W+1:0]       next_far_sel_pixel
);

  localparam int ROW_W = $clog2(BANK_DEPTH);

  // SYNCHRONOUS INPUTS
  logic                         rst_n;
  logic                         scan_en;
  logic                         wr_valid;
  logic [WORD_ADDR_W-1:0]       wr_word;
  logic [LINE_W-1:0]            wr_data;
  logic [1:0]                   near_active;
  logic [1:0]                   near_clear;
  logic                         near_first;
  logic [1:0][WORD_ADDR_W-1:0]  near_head;
  logic [1:0][2:0]              near_avail;
  logic                         far_active;
  logic                         far_flush;
  logic [WORD_ADDR_W-1:0]       far_head;
  logic                         near_sel_ring;
  logic [WORD_ADDR_W-1:0]       near_sel_word;
  logic                         near_sel_half;
  logic [WORD_ADDR_W+1:0]       far_sel_pixel;

  always_ff @(posedge clk) begin
    rst_n <= next_rst_n;
    scan_en <= next_scan_en;
    wr_valid <= next_wr_valid;
    wr_word <= next_wr_word;
    wr_data <= next_wr_data;
    near_active <= next_near_active;
    near_clear <= next_near_clear;
    near_first <= next_near_first;
    near_head <= next_near_head;
    near_avail <= next_near_avail;
    far_active <= next_far_active;
    far_flush <= next_far_flush;
    far_head <= next_far_head;
    near_sel_ring <= next_near_sel_ring;
    near_sel_word <= next_near_sel_word;
    near_sel_half <= next_near_sel_half;
    far_sel_pixel <= next_far_sel_pixel;
  end

  // LINE BUFFERS
  logic [1:0][PIX_W:0]          gated_near_pair;
  logic                         gated_near_hit;
  logic [TAP_SPAN-1:0][PIX_W:0] gated_far_taps;
  logic                         gated_far_hit;
  logic [1:0][PIX_W:0]          plain_near_pair;
  logic                         plain_near_hit;
  logic [TAP_SPAN-1:0][PIX_W:0] plain_far_taps;
  logic                         plain_far_hit;

  lane_linebuf u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .near_active   (near_active),
    .near_clear    (near_clear),
    .near_first    (near_first),
    .near_head     (near_head),
    .near_avail    (near_avail),
    .far_active    (far_active),
    .far_flush     (far_flush),
    .far_head      (far_head),
    .near_sel_ring (near_sel_ring),
    .near_sel_word (near_sel_word),
    .near_sel_half (near_sel_half),
    .far_sel_pixel (far_sel_pixel),
    .near_pair     (gated_near_pair),
    .near_hit      (gated_near_hit),
    .far_taps      (gated_far_taps),
    .far_hit       (gated_far_hit)
  );

  lane_linebuf_ungated u_plain (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .near_active   (near_active),
    .near_clear    (near_clear),
    .near_first    (near_first),
    .near_head     (near_head),
    .near_avail    (near_avail),
    .far_active    (far_active),
    .far_flush     (far_flush),
    .far_head      (far_head),
    .near_sel_ring (near_sel_ring),
    .near_sel_word (near_sel_word),
    .near_sel_half (near_sel_half),
    .far_sel_pixel (far_sel_pixel),
    .near_pair     (plain_near_pair),
    .near_hit      (plain_near_hit),
    .far_taps      (plain_far_taps),
    .far_hit       (plain_far_hit)
  );

  // STATE PAIRS
  // Every register of one side against its twin, bank read data included.
  // Equal at the start, they must stay equal, which is also the induction
  // invariant.
  logic registers_equal;

  assign registers_equal =
      (u_gated.near_data == u_plain.near_data)
   && (u_gated.near_tag == u_plain.near_tag)
   && (u_gated.near_valid == u_plain.near_valid)
   && (u_gated.far_data == u_plain.far_data)
   && (u_gated.far_tag == u_plain.far_tag)
   && (u_gated.far_valid == u_plain.far_valid)
   && (u_gated.near_ce == u_plain.near_ce)
   && (u_gated.far_ce == u_plain.far_ce)
   && (u_gated.bank_we == u_plain.bank_we)
   && (u_gated.near_addr == u_plain.near_addr)
   && (u_gated.far_addr == u_plain.far_addr)
   && (u_gated.wdata_q == u_plain.wdata_q)
   && (u_gated.near_req_q == u_plain.near_req_q)
   && (u_gated.near_req_ring_q == u_plain.near_req_ring_q)
   && (u_gated.near_ret_q == u_plain.near_ret_q)
   && (u_gated.near_ret_ring_q == u_plain.near_ret_ring_q)
   && (u_gated.near_ret_row_q == u_plain.near_ret_row_q)
   && (u_gated.far_req_q == u_plain.far_req_q)
   && (u_gated.far_req_hi_q == u_plain.far_req_hi_q)
   && (u_gated.far_ret_q == u_plain.far_ret_q)
   && (u_gated.far_ret_hi_q == u_plain.far_ret_hi_q)
   && (u_gated.far_ret_row_q == u_plain.far_ret_row_q)
   && (u_gated.near_rdata == u_plain.near_rdata)
   && (u_gated.far_rdata == u_plain.far_rdata);

  // BANK READ DATA
  // Each bank's twins take the same free word when they are read.
  always_comb begin
    assume (u_gated.u_near_0.u_mem.oracle == u_plain.u_near_0.u_mem.oracle);
    assume (u_gated.u_near_1.u_mem.oracle == u_plain.u_near_1.u_mem.oracle);
    assume (u_gated.u_near_2.u_mem.oracle == u_plain.u_near_2.u_mem.oracle);
    assume (u_gated.u_near_3.u_mem.oracle == u_plain.u_near_3.u_mem.oracle);
    assume (u_gated.u_far_0.u_mem.oracle == u_plain.u_far_0.u_mem.oracle);
    assume (u_gated.u_far_1.u_mem.oracle == u_plain.u_far_1.u_mem.oracle);
    assume (u_gated.u_far_2.u_mem.oracle == u_plain.u_far_2.u_mem.oracle);
    assume (u_gated.u_far_3.u_mem.oracle == u_plain.u_far_3.u_mem.oracle);
  end

  // START STATE
  logic first;

  formal_initstate u_first (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!clk);
      assume (registers_equal);
    end
  end

  // EQUIVALENCE
  always_comb begin
    if (!first) begin
      assert (gated_near_pair == plain_near_pair);
      assert (gated_near_hit == plain_near_hit);
      assert (gated_far_taps == plain_far_taps);
      assert (gated_far_hit == plain_far_hit);
      assert (registers_equal);
    end
  end

  // SCENARIOS
  // After a reset has cleared the rings, a near slot and a far slot load
  // through gates that were shut on the edge before, and the selection then
  // hits them.
  logic reset_seen = 1'b0;
  logic near_shut = 1'b0;
  logic far_shut = 1'b0;
  logic near_loaded = 1'b0;
  logic far_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      near_loaded <= 1'b0;
      far_loaded <= 1'b0;
    end else if (reset_seen && !scan_en) begin
      if (u_gated.g_near_ring[1].g_slot[2].load && near_shut) begin
        near_loaded <= 1'b1;
      end
      if (u_gated.g_far_slot[5].load && far_shut) begin
        far_loaded <= 1'b1;
      end
    end
    near_shut <= !scan_en && !u_gated.g_near_ring[1].g_slot[2].load;
    far_shut <= !scan_en && !u_gated.g_far_slot[5].load;
  end

  always_comb begin
    if (!first) begin
      cover (near_loaded && rst_n && gated_near_hit && (near_sel_ring == 1'b1) && (near_sel_word[1:0] == 2'd2));
      cover (far_loaded && rst_n && gated_far_hit);
    end
  end

endmodule
