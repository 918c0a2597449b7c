// Check of the line buffer's near ring valid bits after a reset or a ring clear.
module linebuf_formal
  import c2c_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         wr_valid,
  input  logic [WORD_ADDR_W-1:0]       wr_word,
  input  logic [LINE_W-1:0]            wr_data,
  input  logic [1:0]                   near_active,
  input  logic [1:0]                   near_clear,
  input  logic                         near_first,
  input  logic [1:0][WORD_ADDR_W-1:0]  near_head,
  input  logic [1:0][2:0]              near_avail,
  input  logic                         far_active,
  input  logic                         far_flush,
  input  logic [WORD_ADDR_W-1:0]       far_head,
  input  logic                         near_sel_ring,
  input  logic [WORD_ADDR_W-1:0]       near_sel_word,
  input  logic                         near_sel_half,
  input  logic [WORD_ADDR_W+1:0]       far_sel_pixel
);

  // Function mode (specification, Levels and names).
  logic scan_en;

  assign scan_en = 1'b0;

  logic [1:0][PIX_W:0]          near_pair;
  logic                         near_hit;
  logic [TAP_SPAN-1:0][PIX_W:0] far_taps;
  logic                         far_hit;

  lane_linebuf u_dut (.*);

  // EMPTY RING
  // A reset empties both near rings and a row start clears the ring of the
  // new row, so in the next cycle no word of that ring is reported present
  // (specification, Line buffer).
  logic       reset_seen = 1'b0;
  logic [1:0] emptied = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    emptied    <= near_clear | {2{!rst_n}};
  end

  always_comb begin
    if (reset_seen && emptied[near_sel_ring]) begin
      assert (!near_hit);
    end
  end

  // COVER
  // A hit on a ring that was cleared after the reset comes from a refill.
  logic [1:0] cleared = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 2'b00;
    end else begin
      cleared <= cleared | near_clear;
    end
  end

  always_comb begin
    if (reset_seen && rst_n) begin
      cover (near_hit && (near_sel_ring == 1'b1) && (near_sel_word[1:0] == 2'd0));
      cover (near_hit && cleared[near_sel_ring]);
    end
  end

endmodule
