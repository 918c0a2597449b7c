// Output row context, pair issue and drain, and the alignment and window register.
module lane_window
  import c2c_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // INPUT ROW
  input  logic                                 trig,
  input  logic                                 in_open,
  input  logic [WORD_ADDR_W-1:0]               in_base,
  input  logic [GAP_W-1:0]                     in_span,
  input  logic [WORD_ADDR_W+1:0]               in_far_start,
  input  logic                                 in_ring,
  input  logic [1:0][WORD_ADDR_W-1:0]          written,
  input  logic [DELTA_W-1:0]                   delta,
  input  logic                                 reach,
  input  logic [HIST_PIX-1:0][PIX_W-1:0]       hist,

  // ROW CUT BY THE NEXT ROW START
  input  logic                                 cut,
  input  logic [PAIR_W-1:0]                    cut_last,
  input  logic [COEF_BITS-1:0]                 cut_coef,
  input  logic [DELTA_W-1:0]                   cut_delta,
  input  logic                                 cut_reach,

  // ROW CLOSE
  input  logic                                 close,
  input  logic                                 close_in_row,
  input  logic [WORD_ADDR_W-1:0]               close_base,
  input  logic [GAP_W-1:0]                     close_span,
  input  logic [WORD_ADDR_W+1:0]               close_far_start,
  input  logic                                 close_ring,
  input  logic [PAIR_W-1:0]                    close_last,
  input  logic [COEF_BITS-1:0]                 close_coef,
  input  logic [DELTA_W-1:0]                   close_delta,
  input  logic                                 close_reach,

  // ACTIVE VALUES OF THE BEAT
  input  logic                                 beat_round,
  input  logic [COEF_BITS-1:0]                 beat_coef,
  input  logic [GEN_W-1:0]                     beat_gen,
  input  logic                                 restart,

  // LINE BUFFER
  output logic [1:0]                           near_active,
  output logic                                 near_first,
  output logic [1:0][WORD_ADDR_W-1:0]          near_head,
  output logic [1:0][2:0]                      near_avail,
  output logic                                 far_active,
  output logic                                 far_flush,
  output logic [WORD_ADDR_W-1:0]               far_head,
  output logic                                 near_sel_ring,
  output logic [WORD_ADDR_W-1:0]               near_sel_word,
  output logic                                 near_sel_half,
  output logic [WORD_ADDR_W+1:0]               far_sel_pixel,
  input  logic [1:0][PIX_W:0]                  near_pair,
  input  logic                                 near_hit,
  input  logic [TAP_SPAN-1:0][PIX_W:0]         far_taps,
  input  logic                                 far_hit,

  // STATUS
  output logic                                 draining,

  // WINDOW REGISTER
  output logic                                 win_valid,
  output logic                                 win_sol,
  output logic                                 win_eol,
  output logic                                 win_next_ok,
  output logic [1:0]                           win_prev_ok,
  output logic                                 win_corr,
  output logic                                 win_restart,
  output logic [GEN_W-1:0]                     win_gen,
  output logic [COEF_BITS-1:0]                 win_coef,
  output logic [1:0][PIX_W:0]                  win_pix,
  output logic [TAP_SPAN-1:0][PIX_W:0]         win_prev,
  output logic [TAP_SPAN-1:0][PIX_W-1:0]       win_next,
  output logic [3:0][PIX_W-1:0]                win_lag
);

  // OUTPUT ROW
  logic                       out_same;       // output row is the input row and follows its triggers
  logic                       out_drain;
  logic                       out_first;
  logic [PAIR_W-1:0]          out_pair;
  logic [PAIR_W-1:0]          out_last;
  logic [WORD_ADDR_W-1:0]     out_word;
  logic [WORD_ADDR_W+1:0]     out_far;
  logic [GAP_W-1:0]           out_gap;        // distance left to the first full previous-cell window
  logic                       out_ring;
  logic [COEF_BITS-1:0]       drain_coef;
  logic [DELTA_W-1:0]         drain_delta;
  logic                       drain_reach;

  logic out_active;

  assign out_active = out_same || out_drain;
  assign draining = out_drain;

  // ISSUE
  logic                       from_input;
  logic                       issue;
  logic                       last_pair;
  logic [PAIR_W-1:0]          pair;
  logic                       first;
  logic [WORD_ADDR_W-1:0]     word;
  logic                       ring;
  logic [WORD_ADDR_W+1:0]     far_start;
  logic [GAP_W-1:0]           gap;
  logic [COEF_BITS-1:0]       pair_coef;
  logic [DELTA_W-1:0]         pair_delta;
  logic                       pair_reach;

  // A cut row issues its first drained pair in the cycle of the next row
  // start, so it takes the issue from any older row still draining.
  assign from_input = (trig || cut) && !out_same;
  assign issue = trig || cut || out_drain;

  assign pair = from_input ? '0 : out_pair;
  assign first = from_input || out_first;
  assign word = from_input ? in_base : out_word;
  assign ring = from_input ? in_ring : out_ring;
  assign far_start = from_input ? in_far_start : out_far;
  assign gap = from_input ? in_span : out_gap;
  assign last_pair = cut ? (pair == cut_last) : (!trig && out_drain && (out_pair == out_last));

  always_comb begin
    if (trig) begin
      pair_coef = beat_coef;
      pair_delta = delta;
      pair_reach = reach;
    end else if (cut) begin
      pair_coef = cut_coef;
      pair_delta = cut_delta;
      pair_reach = cut_reach;
    end else begin
      pair_coef = drain_coef;
      pair_delta = drain_delta;
      pair_reach = drain_reach;
    end
  end

  // ADVANCE
  logic [PAIR_W-1:0]          pair_next;
  logic [WORD_ADDR_W-1:0]     word_next;
  logic [WORD_ADDR_W+1:0]     far_next;
  logic [GAP_W-1:0]           gap_next;

  assign pair_next = pair + 1'b1;
  assign word_next = word + WORD_ADDR_W'(pair[0]);
  assign far_next = far_start + (WORD_ADDR_W + 2)'(2);
  assign gap_next = (gap > GAP_W'(2)) ? gap - GAP_W'(2) : '0;

  // ROW CONTEXT UPDATE
  logic close_follows;

  assign close_follows = close && close_in_row && (out_same || from_input);
  assign far_flush = from_input || (close && !close_follows);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_same <= 1'b0;
      out_drain <= 1'b0;
      out_first <= 1'b0;
      out_pair <= '0;
      out_last <= '0;
      out_word <= '0;
      out_far <= '0;
      out_gap <= '0;
      out_ring <= 1'b0;
    end else if (close && !close_follows) begin
      out_same <= 1'b0;
      out_drain <= 1'b1;
      out_first <= 1'b1;
      out_pair <= '0;
      out_last <= close_last;
      out_word <= close_base;
      out_far <= close_far_start;
      out_gap <= close_span;
      out_ring <= close_ring;
    end else begin
      if (issue) begin
        out_first <= 1'b0;
        out_pair <= pair_next;
        out_word <= word_next;
        out_far <= far_next;
        out_gap <= gap_next;
        out_ring <= ring;
      end
      if (close_follows) begin
        out_same <= 1'b0;
        out_drain <= 1'b1;
        out_last <= close_last;
      end else if (cut) begin
        out_same <= 1'b0;
        out_drain <= !last_pair;
        out_last <= cut_last;
      end else if (from_input) begin
        out_same <= 1'b1;
        out_drain <= 1'b0;
      end else if (last_pair) begin
        out_drain <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      drain_coef <= close_coef;
      drain_delta <= close_delta;
      drain_reach <= close_reach;
    end else if (cut) begin
      drain_coef <= cut_coef;
      drain_delta <= cut_delta;
      drain_reach <= cut_reach;
    end
  end

  // READER TARGETS
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic                   out_role;
      logic                   in_role;
      logic [WORD_ADDR_W-1:0] ready;
      out_role = out_active && (out_ring == 1'(r));
      in_role = !out_role && in_open && (in_ring == 1'(r));
      near_active[r] = out_role || in_role;
      if (out_role) begin
        near_head[r] = out_word;
        ready = written[r] - out_pair[WORD_ADDR_W:1];
      end else begin
        near_head[r] = in_base;
        ready = written[r];
      end
      near_avail[r] = (ready > WORD_ADDR_W'(4)) ? 3'd4 : ready[2:0];
    end
  end

  assign near_first = out_ring;
  assign far_active = out_active;
  assign far_head = out_far[WORD_ADDR_W+1:2];

  // SELECTION
  localparam int LAG_BASE = HALF - 1;

  logic [DELTA_W-1:0]  next_sel;
  logic signed [DELTA_W+2:0] lag_sel;
  logic                lag_ok;
  logic [DELTA_W+1:0]  lag_index;

  assign near_sel_ring = ring;
  assign near_sel_word = word;
  assign near_sel_half = pair[0];
  assign far_sel_pixel = far_start + (WORD_ADDR_W + 2)'(pair_delta);

  assign next_sel = delta + DELTA_W'(in_span[0]);

  assign lag_sel = $signed({3'b000, next_sel}) + $signed((DELTA_W + 3)'(LAG_BASE)) - $signed({{(DELTA_W + 2){1'b0}}, beat_round});
  assign lag_ok = (lag_sel >= 0);
  assign lag_index = lag_ok ? lag_sel[DELTA_W+1:0] : '0;

  // The pool is padded to a power of two, so selects that no pitch in
  // reach produces still read a defined pixel.
  localparam int POOL = 1 << $clog2((1 << (DELTA_W + 2)) + TAPS);

  logic [POOL-1:0][PIX_W-1:0]     pool;
  logic [TAP_SPAN-1:0][PIX_W-1:0] next_taps;
  logic [3:0][PIX_W-1:0]          lag_pix;

  assign pool = {{(POOL - HIST_PIX){{PIX_W{1'b0}}}}, hist};

  always_comb begin
    for (int k = 0; k < TAP_SPAN; k++) begin
      next_taps[k] = pool[int'(next_sel) + TAPS - k];
    end
    for (int k = 0; k < 4; k++) begin
      lag_pix[k] = pool[int'(lag_index) + 3 - k];
    end
  end

  // WINDOW REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_sol <= 1'b0;
      win_eol <= 1'b0;
      win_next_ok <= 1'b0;
      win_prev_ok <= '0;
      win_corr <= 1'b0;
      win_restart <= 1'b0;
    end else begin
      win_valid <= issue;
      win_sol <= issue && first;
      win_eol <= last_pair;
      win_next_ok <= trig && reach;
      win_corr <= trig && reach && lag_ok;
      win_restart <= restart;
      for (int k = 0; k < 2; k++) begin
        win_prev_ok[k] <= issue && pair_reach && ({{(GAP_W - DELTA_W){1'b0}}, pair_delta} + GAP_W'(k) >= gap);
      end
    end
  end

  always_ff @(posedge clk) begin
    win_gen <= beat_gen;
    win_coef <= pair_coef;
    win_pix <= near_pair;
    win_prev <= far_taps;
    win_next <= next_taps;
    win_lag <= lag_pix;
  end

  // CHECKS
  // The checks start once a reset has been seen, because the registers hold
  // any value before it. The flag feeds only assertions, so synthesis drops
  // it together with its start value.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!issue || near_hit) else $error("pixel tap word missing at issue");
      assert (!(issue && pair_reach && (GAP_W'(pair_delta) + GAP_W'(1) >= gap)) || far_hit) else $error("previous-cell window missing at issue");
    end
  end

endmodule
