// Checks of the line buffer's near rings after a clear and against refetching a held word.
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
      empty_ring: assert (!near_hit);
    end
  end

  // SLOT RECORD
  // The row that each near slot last loaded and whether the slot still holds
  // it, kept from the bank returns and the ring clears rather than from the
  // slot's own tag and valid bit.
  localparam int ROW_W = WORD_ADDR_W - 2;

  logic [1:0][NEAR_SLOTS-1:0]            held = '0;
  logic [1:0][NEAR_SLOTS-1:0][ROW_W-1:0] held_row;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < NEAR_SLOTS; i++) begin
        if (!rst_n || near_clear[r]) begin
          held[r][i] <= 1'b0;
        end else if (u_dut.near_ret_q[i] && (u_dut.near_ret_ring_q[i] == 1'(r))) begin
          held[r][i] <= 1'b1;
        end
        if (u_dut.near_ret_q[i] && (u_dut.near_ret_ring_q[i] == 1'(r))) begin
          held_row[r][i] <= u_dut.near_ret_row_q[i];
        end
      end
    end
  end

  // NO REFETCH
  // A slot that holds the word it is headed for never asks its bank again
  // (specification, Line buffer). Slot i expects the word at or after the
  // head whose low bits are i.
  logic [1:0][NEAR_SLOTS-1:0][ROW_W-1:0] wanted_row;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < NEAR_SLOTS; i++) begin
        wanted_row[r][i] = near_head[r][WORD_ADDR_W-1:2] + ROW_W'(2'(i) < near_head[r][1:0]);
      end
    end
  end

  logic holding_active;                       // an active ring's slot holds its word
  logic refilling;                            // a slot holding an older row asks for the new one

  always_comb begin
    holding_active = 1'b0;
    refilling = 1'b0;
    if (reset_seen && rst_n) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < NEAR_SLOTS; i++) begin
          if (held[r][i] && (held_row[r][i] == wanted_row[r][i])) begin
            assert (!(u_dut.near_rd[i] && (u_dut.near_rd_ring[i] == 1'(r))));
            holding_active = holding_active || near_active[r];
          end
          if (held[r][i] && (held_row[r][i] != wanted_row[r][i])) begin
            refilling = refilling || (u_dut.near_rd[i] && (u_dut.near_rd_ring[i] == 1'(r)));
          end
        end
      end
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
      cover (holding_active);
      cover (refilling);
    end
  end

endmodule
