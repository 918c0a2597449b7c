// Equivalence harness of the input unit against a mutated copy under the row rules.
module input_formal
  import c2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gate_en,
  input  logic                     pix_valid,
  input  logic                     pix_sol,
  input  logic                     pix_eol,
  input  logic [2*PIX_W-1:0]       pix_data,
  input  logic [PITCH_INT_W-1:0]   beat_pitch,
  input  logic [COEF_BITS-1:0]     beat_coef,
  input  logic [PITCH_INT_W-1:0]   pitch_next,
  input  logic                     par_flip
);

  // DATAPATH CLOCK
  // A latch gate with a free enable, so both copies see every gating pattern.
  logic gate_open;
  logic gclk;

  always_latch begin
    if (!clk) begin
      gate_open = gate_en;
    end
  end

  assign gclk = clk && gate_open;

  // The lane's datapath clock runs throughout a lane reset (specification,
  // Resets).
  always_comb begin
    assume (rst_n || gate_en);
  end

  // ROW RULE
  // A row is at least 16 beats long (interface, Top ports): an eol comes on
  // beat 15 of its row or later, and a sol that cuts an open row comes after
  // beat 15. Beats outside a row are free.
  logic       row_open = 1'b0;
  logic [4:0] row_beats = 5'd0;

  always_ff @(posedge clk) begin
    if (pix_valid && pix_sol) begin
      row_open  <= !pix_eol;
      row_beats <= 5'd1;
    end else if (pix_valid && row_open) begin
      row_open  <= !pix_eol;
      row_beats <= (row_beats == 5'd16) ? 5'd16 : row_beats + 5'd1;
    end
  end

  always_comb begin
    if (pix_valid && pix_sol) begin
      assume (!pix_eol);
      assume (!row_open || (row_beats == 5'd16));
    end
    if (pix_valid && !pix_sol && row_open && pix_eol) begin
      assume (row_beats >= 5'd15);
    end
  end

  // COPIES
  logic                               gold_beat, dut_beat;
  logic                               gold_beat_sol, dut_beat_sol;
  logic [HIST_PIX-1:0][PIX_W-1:0]     gold_hist, dut_hist;
  logic                               gold_wr_valid, dut_wr_valid;
  logic [WORD_ADDR_W-1:0]             gold_wr_word, dut_wr_word;
  logic [LINE_W-1:0]                  gold_wr_data, dut_wr_data;
  logic [1:0]                         gold_ring_clear, dut_ring_clear;
  logic                               gold_trig, dut_trig;
  logic                               gold_in_open, dut_in_open;
  logic [WORD_ADDR_W-1:0]             gold_in_base, dut_in_base;
  logic [GAP_W-1:0]                   gold_in_span, dut_in_span;
  logic [WORD_ADDR_W+1:0]             gold_in_far_start, dut_in_far_start;
  logic                               gold_in_ring, dut_in_ring;
  logic [1:0][WORD_ADDR_W-1:0]        gold_written, dut_written;
  logic [DELTA_W-1:0]                 gold_delta, dut_delta;
  logic                               gold_reach, dut_reach;
  logic                               gold_cut, dut_cut;
  logic [PAIR_W-1:0]                  gold_cut_last, dut_cut_last;
  logic [COEF_BITS-1:0]               gold_cut_coef, dut_cut_coef;
  logic [DELTA_W-1:0]                 gold_cut_delta, dut_cut_delta;
  logic                               gold_cut_reach, dut_cut_reach;
  logic                               gold_close, dut_close;
  logic                               gold_close_in_row, dut_close_in_row;
  logic [WORD_ADDR_W-1:0]             gold_close_base, dut_close_base;
  logic [GAP_W-1:0]                   gold_close_span, dut_close_span;
  logic [WORD_ADDR_W+1:0]             gold_close_far_start, dut_close_far_start;
  logic                               gold_close_ring, dut_close_ring;
  logic [PAIR_W-1:0]                  gold_close_last, dut_close_last;
  logic [COEF_BITS-1:0]               gold_close_coef, dut_close_coef;
  logic [DELTA_W-1:0]                 gold_close_delta, dut_close_delta;
  logic                               gold_close_reach, dut_close_reach;

  lane_input u_gold (
    .clk (clk), .gclk (gclk), .rst_n (rst_n),
    .pix_valid (pix_valid), .pix_sol (pix_sol), .pix_eol (pix_eol), .pix_data (pix_data),
    .beat_pitch (beat_pitch), .beat_coef (beat_coef), .pitch_next (pitch_next), .par_flip (par_flip),
    .beat (gold_beat), .beat_sol (gold_beat_sol), .hist (gold_hist),
    .wr_valid (gold_wr_valid), .wr_word (gold_wr_word), .wr_data (gold_wr_data), .ring_clear (gold_ring_clear),
    .trig (gold_trig), .in_open (gold_in_open), .in_base (gold_in_base), .in_span (gold_in_span),
    .in_far_start (gold_in_far_start), .in_ring (gold_in_ring), .written (gold_written),
    .delta (gold_delta), .reach (gold_reach),
    .cut (gold_cut), .cut_last (gold_cut_last), .cut_coef (gold_cut_coef), .cut_delta (gold_cut_delta),
    .cut_reach (gold_cut_reach),
    .close (gold_close), .close_in_row (gold_close_in_row), .close_base (gold_close_base),
    .close_span (gold_close_span), .close_far_start (gold_close_far_start), .close_ring (gold_close_ring),
    .close_last (gold_close_last), .close_coef (gold_close_coef), .close_delta (gold_close_delta),
    .close_reach (gold_close_reach)
  );

  lane_input_dut u_dut (
    .clk (clk), .gclk (gclk), .rst_n (rst_n),
    .pix_valid (pix_valid), .pix_sol (pix_sol), .pix_eol (pix_eol), .pix_data (pix_data),
    .beat_pitch (beat_pitch), .beat_coef (beat_coef), .pitch_next (pitch_next), .par_flip (par_flip),
    .beat (dut_beat), .beat_sol (dut_beat_sol), .hist (dut_hist),
    .wr_valid (dut_wr_valid), .wr_word (dut_wr_word), .wr_data (dut_wr_data), .ring_clear (dut_ring_clear),
    .trig (dut_trig), .in_open (dut_in_open), .in_base (dut_in_base), .in_span (dut_in_span),
    .in_far_start (dut_in_far_start), .in_ring (dut_in_ring), .written (dut_written),
    .delta (dut_delta), .reach (dut_reach),
    .cut (dut_cut), .cut_last (dut_cut_last), .cut_coef (dut_cut_coef), .cut_delta (dut_cut_delta),
    .cut_reach (dut_cut_reach),
    .close (dut_close), .close_in_row (dut_close_in_row), .close_base (dut_close_base),
    .close_span (dut_close_span), .close_far_start (dut_close_far_start), .close_ring (dut_close_ring),
    .close_last (dut_close_last), .close_coef (dut_close_coef), .close_delta (dut_close_delta),
    .close_reach (dut_close_reach)
  );

  // SAME START STATE
  logic core_edge_seen = 1'b0;

  always_ff @(posedge clk) begin
    core_edge_seen <= 1'b1;
  end

  always_comb begin
    if (!core_edge_seen) begin
      `include "input_state.svh"
    end
  end

  // OUTPUTS
  // Compared from the first reset on, since the copies hold any value before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert ({gold_beat, gold_beat_sol, gold_hist} == {dut_beat, dut_beat_sol, dut_hist});
      assert ({gold_wr_valid, gold_wr_word, gold_wr_data, gold_ring_clear}
              == {dut_wr_valid, dut_wr_word, dut_wr_data, dut_ring_clear});
      assert ({gold_trig, gold_in_open, gold_in_base, gold_in_span, gold_in_far_start, gold_in_ring, gold_written,
               gold_delta, gold_reach}
              == {dut_trig, dut_in_open, dut_in_base, dut_in_span, dut_in_far_start, dut_in_ring, dut_written,
               dut_delta, dut_reach});
      assert ({gold_cut, gold_cut_last, gold_cut_coef, gold_cut_delta, gold_cut_reach}
              == {dut_cut, dut_cut_last, dut_cut_coef, dut_cut_delta, dut_cut_reach});
      assert ({gold_close, gold_close_in_row, gold_close_base, gold_close_span, gold_close_far_start,
               gold_close_ring, gold_close_last, gold_close_coef, gold_close_delta, gold_close_reach}
              == {dut_close, dut_close_in_row, dut_close_base, dut_close_span, dut_close_far_start,
               dut_close_ring, dut_close_last, dut_close_coef, dut_close_delta, dut_close_reach});
    end
  end

  // COVER
  always_comb begin
    if (reset_seen) begin
      cover (gold_close && gold_close_in_row && gold_trig);
      cover (gold_cut && gold_in_open);
    end
  end

endmodule
