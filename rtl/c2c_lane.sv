// Lane partition with the row delay, both reference interpolators and the correlator.
module c2c_lane
  import c2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,        // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,

  input  logic                  pix_valid,
  input  logic                  pix_sol,
  input  logic                  pix_eol,
  input  logic [2*PIX_W-1:0]    pix_data,

  output logic                  res_valid,
  output logic                  res_sol,
  output logic                  res_eol,
  output logic                  res_perr,
  output logic [1:0]            res_prev_ok,
  output logic [1:0]            res_next_ok,
  output logic [6*PIX_W-1:0]    res_data,

  input  logic                  bc_load,
  input  logic                  bc_epoch,
  input  logic [GEN_W-1:0]      bc_gen,
  input  logic [PITCH_INT_W-1:0] bc_pitch,
  input  logic                  bc_round,
  input  logic [COEF_BITS-1:0]  bc_coef,
  input  logic                  bc_par_flip,

  output logic                  sum_valid,
  output logic [GEN_W-1:0]      sum_gen,
  output logic [SUM_W-1:0]      sum_lo,
  output logic [SUM_W-1:0]      sum_mid,
  output logic [SUM_W-1:0]      sum_hi,
  output logic [COUNT_W-1:0]    sum_count,
  output logic                  sum_perr
);

  // SCAN
  // The chains are stitched after placement, so the ports only reserve pins.
  assign scan_out = '0;

  // CLOCK GATE
  logic gclk;
  logic beat;
  logic draining;
  logic pending;

  lane_clkctl u_clkctl (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .beat     (beat),
    .draining (draining),
    .pending  (pending),
    .gclk     (gclk)
  );

  // ACTIVE VALUES
  logic                     beat_sol;
  logic [PITCH_INT_W-1:0]   beat_pitch;
  logic                     beat_round;
  logic [COEF_BITS-1:0]     beat_coef;
  logic [GEN_W-1:0]         beat_gen;
  logic                     restart;
  logic [PITCH_INT_W-1:0]   pitch_next;
  logic                     par_flip;
  logic                     dump;

  lane_coef u_coef (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bc_load     (bc_load),
    .bc_epoch    (bc_epoch),
    .bc_gen      (bc_gen),
    .bc_pitch    (bc_pitch),
    .bc_round    (bc_round),
    .bc_coef     (bc_coef),
    .bc_par_flip (bc_par_flip),
    .beat_sol    (beat_sol),
    .beat_pitch  (beat_pitch),
    .beat_round  (beat_round),
    .beat_coef   (beat_coef),
    .beat_gen    (beat_gen),
    .restart     (restart),
    .pitch_next  (pitch_next),
    .par_flip    (par_flip),
    .dump        (dump)
  );

  // INPUT
  logic [HIST_PIX-1:0][PIX_W-1:0]   hist;
  logic                             wr_valid;
  logic [WORD_ADDR_W-1:0]           wr_word;
  logic [LINE_W-1:0]                wr_data;
  logic [1:0]                       ring_clear;
  logic                             trig;
  logic                             in_open;
  logic [WORD_ADDR_W-1:0]           in_base;
  logic [GAP_W-1:0]                 in_span;
  logic [WORD_ADDR_W+1:0]           in_far_start;
  logic                             in_ring;
  logic [1:0][WORD_ADDR_W-1:0]      written;
  logic [DELTA_W-1:0]               delta;
  logic                             reach;
  logic                             cut;
  logic [PAIR_W-1:0]                cut_last;
  logic [COEF_BITS-1:0]             cut_coef;
  logic [DELTA_W-1:0]               cut_delta;
  logic                             cut_reach;
  logic                             close;
  logic                             close_in_row;
  logic [WORD_ADDR_W-1:0]           close_base;
  logic [GAP_W-1:0]                 close_span;
  logic [WORD_ADDR_W+1:0]           close_far_start;
  logic                             close_ring;
  logic [PAIR_W-1:0]                close_last;
  logic [COEF_BITS-1:0]             close_coef;
  logic [DELTA_W-1:0]               close_delta;
  logic                             close_reach;

  lane_input u_input (
    .clk             (clk),
    .gclk            (gclk),
    .rst_n           (rst_n),
    .pix_valid       (pix_valid),
    .pix_sol         (pix_sol),
    .pix_eol         (pix_eol),
    .pix_data        (pix_data),
    .beat_pitch      (beat_pitch),
    .beat_coef       (beat_coef),
    .pitch_next      (pitch_next),
    .par_flip        (par_flip),
    .beat            (beat),
    .beat_sol        (beat_sol),
    .hist            (hist),
    .wr_valid        (wr_valid),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .ring_clear      (ring_clear),
    .trig            (trig),
    .in_open         (in_open),
    .in_base         (in_base),
    .in_span         (in_span),
    .in_far_start    (in_far_start),
    .in_ring         (in_ring),
    .written         (written),
    .delta           (delta),
    .reach           (reach),
    .cut             (cut),
    .cut_last        (cut_last),
    .cut_coef        (cut_coef),
    .cut_delta       (cut_delta),
    .cut_reach       (cut_reach),
    .close           (close),
    .close_in_row    (close_in_row),
    .close_base      (close_base),
    .close_span      (close_span),
    .close_far_start (close_far_start),
    .close_ring      (close_ring),
    .close_last      (close_last),
    .close_coef      (close_coef),
    .close_delta     (close_delta),
    .close_reach     (close_reach)
  );

  // LINE BUFFER
  logic [1:0]                       near_active;
  logic                             near_first;
  logic [1:0][WORD_ADDR_W-1:0]      near_head;
  logic [1:0][2:0]                  near_avail;
  logic                             far_active;
  logic                             far_flush;
  logic [WORD_ADDR_W-1:0]           far_head;
  logic                             near_sel_ring;
  logic [WORD_ADDR_W-1:0]           near_sel_word;
  logic                             near_sel_half;
  logic [WORD_ADDR_W+1:0]           far_sel_pixel;
  logic [1:0][PIX_W:0]              near_pair;
  logic                             near_hit;
  logic [TAP_SPAN-1:0][PIX_W:0]     far_taps;
  logic                             far_hit;

  lane_linebuf u_linebuf (
    .clk           (gclk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .near_active   (near_active),
    .near_clear    (ring_clear),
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
    .near_pair     (near_pair),
    .near_hit      (near_hit),
    .far_taps      (far_taps),
    .far_hit       (far_hit)
  );

  // WINDOW
  logic                             win_valid;
  logic                             win_sol;
  logic                             win_eol;
  logic                             win_next_ok;
  logic [1:0]                       win_prev_ok;
  logic                             win_corr;
  logic                             win_restart;
  logic [GEN_W-1:0]                 win_gen;
  logic [COEF_BITS-1:0]             win_coef;
  logic [1:0][PIX_W:0]              win_pix;
  logic [TAP_SPAN-1:0][PIX_W:0]     win_prev;
  logic [TAP_SPAN-1:0][PIX_W-1:0]   win_next;
  logic [3:0][PIX_W-1:0]            win_lag;

  lane_window u_window (
    .clk             (gclk),
    .rst_n           (rst_n),
    .trig            (trig),
    .in_open         (in_open),
    .in_base         (in_base),
    .in_span         (in_span),
    .in_far_start    (in_far_start),
    .in_ring         (in_ring),
    .written         (written),
    .delta           (delta),
    .reach           (reach),
    .hist            (hist),
    .cut             (cut),
    .cut_last        (cut_last),
    .cut_coef        (cut_coef),
    .cut_delta       (cut_delta),
    .cut_reach       (cut_reach),
    .close           (close),
    .close_in_row    (close_in_row),
    .close_base      (close_base),
    .close_span      (close_span),
    .close_far_start (close_far_start),
    .close_ring      (close_ring),
    .close_last      (close_last),
    .close_coef      (close_coef),
    .close_delta     (close_delta),
    .close_reach     (close_reach),
    .beat_round      (beat_round),
    .beat_coef       (beat_coef),
    .beat_gen        (beat_gen),
    .restart         (restart),
    .near_active     (near_active),
    .near_first      (near_first),
    .near_head       (near_head),
    .near_avail      (near_avail),
    .far_active      (far_active),
    .far_flush       (far_flush),
    .far_head        (far_head),
    .near_sel_ring   (near_sel_ring),
    .near_sel_word   (near_sel_word),
    .near_sel_half   (near_sel_half),
    .far_sel_pixel   (far_sel_pixel),
    .near_pair       (near_pair),
    .near_hit        (near_hit),
    .far_taps        (far_taps),
    .far_hit         (far_hit),
    .draining        (draining),
    .win_valid       (win_valid),
    .win_sol         (win_sol),
    .win_eol         (win_eol),
    .win_next_ok     (win_next_ok),
    .win_prev_ok     (win_prev_ok),
    .win_corr        (win_corr),
    .win_restart     (win_restart),
    .win_gen         (win_gen),
    .win_coef        (win_coef),
    .win_pix         (win_pix),
    .win_prev        (win_prev),
    .win_next        (win_next),
    .win_lag         (win_lag)
  );

  // INTERPOLATORS
  logic [TAP_SPAN-1:0][PIX_W-1:0]   prev_taps;
  logic [1:0][PIX_W-1:0]            prev_ref;
  logic [1:0][PIX_W-1:0]            next_ref;

  always_comb begin
    for (int k = 0; k < TAP_SPAN; k++) begin
      prev_taps[k] = win_prev[k][PIX_W-1:0];
    end
  end

  lane_interp #(.REVERSE(1'b1)) u_prev_interp (
    .clk     (gclk),
    .taps    (prev_taps),
    .coef    (win_coef),
    .ref_pix (prev_ref)
  );

  lane_interp #(.REVERSE(1'b0)) u_next_interp (
    .clk     (gclk),
    .taps    (win_next),
    .coef    (win_coef),
    .ref_pix (next_ref)
  );

  // CORRELATOR
  logic                             acc_valid;
  logic                             acc_perr;
  logic [1:0][PIX_W-1:0]            corr_pix;

  assign corr_pix[0] = win_pix[0][PIX_W-1:0];
  assign corr_pix[1] = win_pix[1][PIX_W-1:0];

  lane_corr u_corr (
    .clk         (clk),
    .gclk        (gclk),
    .rst_n       (rst_n),
    .win_corr    (win_corr),
    .win_restart (win_restart),
    .win_gen     (win_gen),
    .win_pix     (corr_pix),
    .win_lag     (win_lag),
    .acc_valid   (acc_valid),
    .acc_perr    (acc_perr),
    .dump        (dump),
    .pending     (pending),
    .sum_valid   (sum_valid),
    .sum_gen     (sum_gen),
    .sum_lo      (sum_lo),
    .sum_mid     (sum_mid),
    .sum_hi      (sum_hi),
    .sum_count   (sum_count),
    .sum_perr    (sum_perr)
  );

  // OUTPUT
  lane_output u_output (
    .clk         (clk),
    .gclk        (gclk),
    .rst_n       (rst_n),
    .win_valid   (win_valid),
    .win_sol     (win_sol),
    .win_eol     (win_eol),
    .win_next_ok (win_next_ok),
    .win_prev_ok (win_prev_ok),
    .win_pix     (win_pix),
    .win_prev    (win_prev),
    .prev_ref    (prev_ref),
    .next_ref    (next_ref),
    .acc_valid   (acc_valid),
    .acc_perr    (acc_perr),
    .res_valid   (res_valid),
    .res_sol     (res_sol),
    .res_eol     (res_eol),
    .res_perr    (res_perr),
    .res_prev_ok (res_prev_ok),
    .res_next_ok (res_next_ok),
    .res_data    (res_data)
  );

endmodule
