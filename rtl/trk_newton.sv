// Newton step on the summed lags, from the sums to the new pitch.
module trk_newton
  import c2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cancel,
  input  logic                sum_valid,
  input  logic [TSUM_W-1:0]   sum_lo,
  input  logic [TSUM_W-1:0]   sum_mid,
  input  logic [TSUM_W-1:0]   sum_hi,
  input  logic [TCOUNT_W-1:0] sum_count,
  input  logic [PITCH_W-1:0]  measured_pitch,
  input  logic [RECIPE_W-1:0] recipe,
  output logic                new_valid,
  output logic [PITCH_W-1:0]  new_pitch
);

  localparam int NUM_W = TSUM_W + 1;
  localparam int DEN_W = TSUM_W + 2;
  localparam int TOP_W = 12;
  localparam int OFFSET_W = PITCH_FRAC_W + 2;
  localparam int MARGIN_W = PITCH_W + 1;

  logic [PITCH_INT_W-1:0] lowest;
  logic [PITCH_INT_W-1:0] highest;
  logic [2:0]             gain;
  logic [4:0]             curvature;
  logic [TCOUNT_W-1:0]    threshold;

  assign lowest    = recipe[11:0];
  assign highest   = recipe[23:12];
  assign gain      = recipe[26:24];
  assign curvature = recipe[31:27];
  assign threshold = recipe[41:32];

  // MEASURED PITCH TERMS
  // The measured pitch changes once per epoch, long before the sums of
  // that epoch reach the last stage, so these terms are computed freely.
  logic [PITCH_W-1:0]           lowest_pitch;
  logic [PITCH_W-1:0]           highest_pitch;
  logic signed [OFFSET_W-1:0]   centre_offset;  // (C << 16) - A
  logic signed [MARGIN_W-1:0]   low_margin;     // lowest - A
  logic signed [MARGIN_W-1:0]   high_margin;    // highest - A

  always_ff @(posedge clk) begin
    lowest_pitch  <= {lowest, 16'd0};
    highest_pitch <= {highest, 16'd0};
    centre_offset <= $signed({1'b0, measured_pitch[15], 16'd0}) - $signed({2'b00, measured_pitch[15:0]});
    low_margin    <= $signed({1'b0, lowest, 16'd0}) - $signed({1'b0, measured_pitch});
    high_margin   <= $signed({1'b0, highest, 16'd0}) - $signed({1'b0, measured_pitch});
  end

  // NUMERATOR AND DENOMINATOR
  logic             ratio_valid;
  logic [NUM_W-1:0] ratio_num;
  logic [DEN_W-1:0] ratio_den;
  logic [TSUM_W-1:0] ratio_mid;
  logic             ratio_centre;
  logic             ratio_low;

  logic mid_ge_lo;
  logic mid_ge_hi;
  logic lo_ge_hi;

  assign mid_ge_lo = (sum_mid >= sum_lo);
  assign mid_ge_hi = (sum_mid >= sum_hi);
  assign lo_ge_hi  = (sum_lo >= sum_hi);

  always_ff @(posedge clk) begin
    ratio_num    <= {1'b0, sum_hi} - {1'b0, sum_lo};
    ratio_den    <= {1'b0, sum_mid, 1'b0} - {2'b00, sum_lo} - {2'b00, sum_hi};
    ratio_mid    <= sum_mid;
    ratio_centre <= mid_ge_lo && mid_ge_hi;
    ratio_low    <= !mid_ge_lo && lo_ge_hi;
  end

  // NORMALIZE, FIRST STAGE
  logic              scale_valid;
  logic [NUM_W-1:0]  scale_num_abs;
  logic              scale_num_neg;
  logic [DEN_W-1:0]  scale_den;
  logic              scale_den_pos;
  logic [5:0]        scale_shift;
  logic [TSUM_W-1:0] scale_floor;
  logic              scale_centre;
  logic              scale_low;

  logic [5:0] den_zeros;

  trk_lzc u_lzc (
    .value (ratio_den),
    .count (den_zeros)
  );

  always_ff @(posedge clk) begin
    scale_num_abs <= ratio_num[NUM_W-1] ? (~ratio_num + 1'b1) : ratio_num;
    scale_num_neg <= ratio_num[NUM_W-1];
    scale_den     <= ratio_den;
    scale_den_pos <= !ratio_den[DEN_W-1] && (ratio_den != '0);
    scale_shift   <= den_zeros;
    scale_floor   <= ratio_mid >> curvature;
    scale_centre  <= ratio_centre;
    scale_low     <= ratio_low;
  end

  // NORMALIZE, SECOND STAGE
  logic              top_valid;
  logic [TOP_W-1:0]  top_num;
  logic [TOP_W-1:0]  top_den;
  logic [TOP_W+1:0]  top_den3;
  logic              top_negative;
  logic              top_centre;

  // Only the top bits of the shifted words are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DEN_W-1:0]  den_norm;
  logic [DEN_W-1:0]  num_norm;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              den_pass;
  logic              num_pass;
  logic              step_pass;

  assign den_norm  = scale_den << scale_shift;
  assign num_norm  = {1'b0, scale_num_abs} << scale_shift;
  assign den_pass  = scale_den_pos && (scale_den >= {2'b00, scale_floor});
  assign num_pass  = (scale_num_abs >= {1'b0, scale_floor});
  assign step_pass = scale_centre ? den_pass : num_pass;

  always_ff @(posedge clk) begin
    top_num      <= num_norm[DEN_W-1 -: TOP_W];
    top_den      <= den_norm[DEN_W-1 -: TOP_W];
    top_den3     <= {2'b00, den_norm[DEN_W-1 -: TOP_W]} + {1'b0, den_norm[DEN_W-1 -: TOP_W], 1'b0};
    top_negative <= scale_centre ? scale_num_neg : scale_low;
    top_centre   <= scale_centre;
  end

  // QUOTIENT
  // q = floor(N' * 512 / D') as five radix-4 digits. The first partial
  // remainder is 2N', so the first digit is the 256s digit.
  logic [1:0]       digit [5];
  logic [TOP_W-1:0] rest [5];

  logic              first_valid;
  logic [TOP_W-1:0]  first_rest;
  logic [3:0]        first_digits;
  logic [TOP_W-1:0]  first_den;
  logic [TOP_W+1:0]  first_den3;
  logic              first_negative;
  logic              first_centre;

  logic              second_valid;
  logic [TOP_W-1:0]  second_rest;
  logic [7:0]        second_digits;
  logic [TOP_W-1:0]  second_den;
  logic [TOP_W+1:0]  second_den3;
  logic              second_negative;
  logic              second_centre;

  trk_divstep u_step4 (
    .partial   ({1'b0, top_num, 1'b0}),
    .divisor   (top_den),
    .divisor3  (top_den3),
    .digit     (digit[4]),
    .remainder (rest[4])
  );

  trk_divstep u_step3 (
    .partial   ({rest[4], 2'b00}),
    .divisor   (top_den),
    .divisor3  (top_den3),
    .digit     (digit[3]),
    .remainder (rest[3])
  );

  always_ff @(posedge clk) begin
    first_rest     <= rest[3];
    first_digits   <= {digit[4], digit[3]};
    first_den      <= top_den;
    first_den3     <= top_den3;
    first_negative <= top_negative;
    first_centre   <= top_centre;
  end

  trk_divstep u_step2 (
    .partial   ({first_rest, 2'b00}),
    .divisor   (first_den),
    .divisor3  (first_den3),
    .digit     (digit[2]),
    .remainder (rest[2])
  );

  trk_divstep u_step1 (
    .partial   ({rest[2], 2'b00}),
    .divisor   (first_den),
    .divisor3  (first_den3),
    .digit     (digit[1]),
    .remainder (rest[1])
  );

  always_ff @(posedge clk) begin
    second_rest     <= rest[1];
    second_digits   <= {first_digits, digit[2], digit[1]};
    second_den      <= first_den;
    second_den3     <= first_den3;
    second_negative <= first_negative;
    second_centre   <= first_centre;
  end

  trk_divstep u_step0 (
    .partial   ({second_rest, 2'b00}),
    .divisor   (second_den),
    .divisor3  (second_den3),
    .digit     (digit[0]),
    .remainder (rest[0])
  );

  // TARGET OFFSET
  // T - A is (C << 16) - A plus the signed step, q << 6 for a Newton step
  // or 33/64 pixel towards the larger neighbour. A target of exactly one
  // half sits on the rounding edge of C and is never crossed at a gain
  // shift above 0, so the step goes 1/64 pixel beyond it.
  logic                        offset_valid;
  logic signed [OFFSET_W-1:0]  offset;

  logic [Q_W-1:0]              quotient;
  logic [Q_W-2:0]              magnitude;
  logic [PITCH_FRAC_W-1:0]     step_size;
  logic signed [OFFSET_W-1:0]  offset_up;
  logic signed [OFFSET_W-1:0]  offset_down;

  assign quotient    = {second_digits, digit[0]};
  assign magnitude   = quotient[Q_W-1] ? '1 : quotient[Q_W-2:0];
  assign step_size   = second_centre ? {1'b0, magnitude, 6'd0} : 16'h8400;
  assign offset_up   = centre_offset + $signed({2'b00, step_size});
  assign offset_down = centre_offset - $signed({2'b00, step_size});

  always_ff @(posedge clk) begin
    offset <= second_negative ? offset_down : offset_up;
  end

  // NEW PITCH
  // The range checks compare the shifted offset with margins taken from
  // the measured pitch, so they run beside the final add.
  logic signed [OFFSET_W-1:0] shifted;
  logic signed [MARGIN_W-1:0] shifted_wide;
  // The sum is used only inside the range, where its top bit is zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MARGIN_W-1:0]        sum_pitch;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       below;
  logic                       above;

  assign shifted      = offset >>> gain;
  assign shifted_wide = MARGIN_W'(shifted);
  assign sum_pitch    = {1'b0, measured_pitch} + shifted_wide;
  assign below        = (shifted_wide < low_margin);
  assign above        = (shifted_wide > high_margin);

  always_ff @(posedge clk) begin
    if (below) begin
      new_pitch <= lowest_pitch;
    end else if (above) begin
      new_pitch <= highest_pitch;
    end else begin
      new_pitch <= sum_pitch[PITCH_W-1:0];
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio_valid  <= 1'b0;
      scale_valid  <= 1'b0;
      top_valid    <= 1'b0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      offset_valid <= 1'b0;
      new_valid    <= 1'b0;
    end else begin
      ratio_valid  <= sum_valid && !cancel && (sum_count >= threshold);
      scale_valid  <= ratio_valid && !cancel;
      top_valid    <= scale_valid && !cancel && step_pass;
      first_valid  <= top_valid && !cancel;
      second_valid <= first_valid && !cancel;
      offset_valid <= second_valid && !cancel;
      new_valid    <= offset_valid && !cancel;
    end
  end

endmodule
