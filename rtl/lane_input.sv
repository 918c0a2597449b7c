// Pixel port register, input row context, word assembly and the newest-pixel window.
module lane_input
  import c2c_pkg::*;
(
  input  logic                               clk,
  input  logic                               gclk,
  input  logic                               rst_n,

  // PIXEL PORT
  input  logic                               pix_valid,
  input  logic                               pix_sol,
  input  logic                               pix_eol,
  input  logic [2*PIX_W-1:0]                 pix_data,

  // ACTIVE VALUES OF THE BEAT
  input  logic [PITCH_INT_W-1:0]             beat_pitch,
  input  logic [COEF_BITS-1:0]               beat_coef,
  input  logic [PITCH_INT_W-1:0]             pitch_next,
  input  logic                               par_flip,

  // BEAT
  output logic                               beat,
  output logic                               beat_sol,
  output logic [HIST_PIX-1:0][PIX_W-1:0]     hist,            // newest pixel first

  // WRITE
  output logic                               wr_valid,
  output logic [WORD_ADDR_W-1:0]             wr_word,
  output logic [LINE_W-1:0]                  wr_data,
  output logic [1:0]                         ring_clear,

  // INPUT ROW
  output logic                               trig,
  output logic                               in_open,
  output logic [WORD_ADDR_W-1:0]             in_base,
  output logic [GAP_W-1:0]                   in_span,
  output logic [WORD_ADDR_W+1:0]             in_far_start,
  output logic                               in_ring,
  output logic [1:0][WORD_ADDR_W-1:0]        written,
  output logic [DELTA_W-1:0]                 delta,
  output logic                               reach,

  // ROW CUT BY THE NEXT ROW START
  output logic                               cut,
  output logic [PAIR_W-1:0]                  cut_last,
  output logic [COEF_BITS-1:0]               cut_coef,
  output logic [DELTA_W-1:0]                 cut_delta,
  output logic                               cut_reach,

  // ROW CLOSE
  output logic                               close,
  output logic                               close_in_row,
  output logic [WORD_ADDR_W-1:0]             close_base,
  output logic [GAP_W-1:0]                   close_span,
  output logic [WORD_ADDR_W+1:0]             close_far_start,
  output logic                               close_ring,
  output logic [PAIR_W-1:0]                  close_last,
  output logic [COEF_BITS-1:0]               close_coef,
  output logic [DELTA_W-1:0]                 close_delta,
  output logic                               close_reach
);

  localparam int SPAN_ADD = REACH + HALF;

  // PORT REGISTER
  logic               valid_q;
  logic               sol_q;
  logic               eol_q;
  logic [2*PIX_W-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    sol_q <= pix_sol;
    eol_q <= pix_eol;
    data_q <= pix_data;
  end

  assign beat = valid_q;
  assign beat_sol = valid_q && sol_q;

  // ROW STATE
  logic [PAIR_W-1:0]        in_count;        // beats of the row before this one
  logic                     in_armed;
  logic [PAIR_W-1:0]        in_delay_beats;
  logic [PITCH_INT_W-1:0]   in_delay;
  logic                     half_valid;
  logic [2*PIX_W+1:0]       half_data;       // {parity[1:0], pixels}
  logic [WORD_ADDR_W-1:0]   wr_ptr;

  // LAST BEAT VALUES
  logic [COEF_BITS-1:0]     last_coef;
  logic [DELTA_W-1:0]       last_delta;
  logic                     last_reach;

  // BEAT CLASSES
  logic row_start;
  logic row_beat;
  logic even_beat;
  logic flush_old;
  logic write_beat;
  logic close_eol;
  logic close_implied;
  logic close_single;
  logic new_ring;

  assign row_start = beat_sol;
  assign row_beat = valid_q && !sol_q && in_open;
  assign even_beat = row_start || !half_valid;
  assign new_ring = !in_ring;

  // An unterminated row that ends on an even beat still owes its half word.
  // A one-beat row in the same cycle drops that row instead, since its own
  // drain replaces it at once.
  assign flush_old = row_start && in_open && half_valid && !eol_q;
  assign write_beat = (row_beat && half_valid) || ((row_start || row_beat) && even_beat && eol_q);

  assign close_eol = row_beat && eol_q;
  assign close_implied = row_start && in_open;
  assign close_single = row_start && eol_q;

  assign trig = row_beat && (in_armed || (in_count == in_delay_beats));

  // PARITY
  logic [1:0]         beat_par;
  logic [2*PIX_W+1:0] beat_half;

  assign beat_par[0] = (^data_q[PIX_W-1:0]) ^ (par_flip && even_beat);
  assign beat_par[1] = ^data_q[2*PIX_W-1:PIX_W];
  assign beat_half = {beat_par, data_q};

  // WRITE REQUEST
  always_comb begin
    wr_valid = flush_old || write_beat;
    wr_word = wr_ptr;
    if (flush_old || (write_beat && even_beat)) begin
      if (flush_old) begin
        wr_data = {2'b00, half_data[2*PIX_W+1:2*PIX_W], {(2*PIX_W){1'b0}}, half_data[2*PIX_W-1:0]};
      end else begin
        wr_data = {2'b00, beat_par, {(2*PIX_W){1'b0}}, data_q};
      end
    end else begin
      wr_data = {beat_par, half_data[2*PIX_W+1:2*PIX_W], data_q, half_data[2*PIX_W-1:0]};
    end
  end

  // NEW ROW
  logic [WORD_ADDR_W-1:0]   start_base;
  logic [GAP_W-1:0]         start_span;
  logic [WORD_ADDR_W+1:0]   start_far;
  logic [PAIR_W-1:0]        start_beats;

  assign start_base = wr_ptr + WORD_ADDR_W'(flush_old);
  assign start_span = GAP_W'(beat_pitch) + GAP_W'(SPAN_ADD);
  assign start_far = {start_base, 2'b00} - start_span[WORD_ADDR_W+1:0];
  assign start_beats = PAIR_W'((start_span + 1'b1) >> 1);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_open <= 1'b0;
      in_count <= '0;
      in_armed <= 1'b0;
      in_ring <= 1'b0;
      half_valid <= 1'b0;
      wr_ptr <= '0;
      written <= '0;
      in_base <= '0;
      in_delay <= PITCH_INT_W'(P_RESET);
    end else begin
      if (row_start) begin
        in_open <= !eol_q;
        in_count <= PAIR_W'(1);
        in_armed <= 1'b0;
        in_ring <= new_ring;
        in_base <= start_base;
        in_delay <= beat_pitch;
      end else if (row_beat) begin
        in_open <= !eol_q;
        in_count <= in_count + 1'b1;
        in_armed <= trig;
      end

      if (row_start || row_beat) begin
        half_valid <= even_beat && !eol_q;
      end

      if (wr_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
      end

      for (int r = 0; r < 2; r++) begin
        if (row_start && (new_ring == 1'(r))) begin
          written[r] <= WORD_ADDR_W'(write_beat);
        end else if (flush_old && (in_ring == 1'(r))) begin
          written[r] <= written[r] + 1'b1;
        end else if (write_beat && !row_start && (in_ring == 1'(r))) begin
          written[r] <= written[r] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (row_start) begin
      in_delay_beats <= start_beats;
      in_span <= start_span;
      in_far_start <= start_far;
    end
    if ((row_start || row_beat) && even_beat) begin
      half_data <= beat_half;
    end
    if (row_start || row_beat) begin
      last_coef <= beat_coef;
      last_delta <= row_start ? DELTA_W'(REACH) : delta;
      last_reach <= row_start || reach;
    end
  end

  assign ring_clear = row_start ? {new_ring, !new_ring} : 2'b00;

  // TAP OFFSET
  // The offset of the active pitch from the row delay is registered on the
  // free branch, so an epoch that lands while the datapath clock is stopped
  // is seen by the next beat.
  logic [PITCH_INT_W-1:0]   delay_next;
  logic [GAP_W:0]           offset_next;

  assign delay_next = row_start ? beat_pitch : in_delay;
  assign offset_next = {2'b00, delay_next} - {2'b00, pitch_next} + (GAP_W + 1)'(REACH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta <= '0;
      reach <= 1'b0;
    end else begin
      delta <= offset_next[DELTA_W-1:0];
      reach <= (offset_next <= (GAP_W + 1)'(2 * REACH));
    end
  end

  // CUT
  // A row that ends without its eol drains from the cycle of the next row
  // start on, with the values of its last beat.
  assign cut = close_implied;
  assign cut_last = in_count - 1'b1;
  assign cut_coef = last_coef;
  assign cut_delta = last_delta;
  assign cut_reach = last_reach;

  // CLOSE
  always_comb begin
    close = close_eol || close_single;
    close_in_row = !close_single;
    if (close_single) begin
      close_base = start_base;
      close_span = start_span;
      close_far_start = start_far;
      close_ring = new_ring;
      close_last = '0;
      close_coef = beat_coef;
      close_delta = DELTA_W'(REACH);
      close_reach = 1'b1;
    end else begin
      close_base = in_base;
      close_span = in_span;
      close_far_start = in_far_start;
      close_ring = in_ring;
      close_last = in_count;
      close_coef = beat_coef;
      close_delta = delta;
      close_reach = reach;
    end
  end

  // NEWEST PIXELS
  // History beats shift on every beat of a row. Triggered pairs only read
  // them after the row has filled the window.
  logic [HIST_BEATS-2:0][2*PIX_W-1:0] hist_q;

  always_ff @(posedge gclk) begin
    if (row_start || row_beat) begin
      hist_q[0] <= data_q;
      for (int k = 1; k < HIST_BEATS - 1; k++) begin
        hist_q[k] <= hist_q[k - 1];
      end
    end
  end

  always_comb begin
    hist[0] = data_q[2*PIX_W-1:PIX_W];
    hist[1] = data_q[PIX_W-1:0];
    for (int k = 1; k < HIST_BEATS; k++) begin
      hist[2 * k] = hist_q[k - 1][2*PIX_W-1:PIX_W];
      hist[2 * k + 1] = hist_q[k - 1][PIX_W-1:0];
    end
  end

endmodule
