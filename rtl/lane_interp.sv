// Fractional-shift FIR over the two pixels of a pair.
module lane_interp
  import c2c_pkg::*;
#(
  parameter bit REVERSE = 1'b0                    // coefficient row in reverse order
) (
  input  logic                               clk,
  input  logic [TAP_SPAN-1:0][PIX_W-1:0]     taps,
  input  logic [COEF_BITS-1:0]               coef,
  output logic [1:0][PIX_W-1:0]              ref_pix
);

  localparam int PART_W = PIX_W + 4;
  localparam int PROD_W = PIX_W + COEF_W;
  localparam int PAIRS = TAPS / 2;
  localparam int PAIR_TOTAL_W = PROD_W + 1;
  localparam int TOTAL_W = PROD_W + $clog2(TAPS) + 1;
  localparam int ROUND = 32;
  localparam int SHIFT = 6;

  // COEFFICIENT ORDER
  logic [TAPS-1:0][COEF_W-1:0] row;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      if (REVERSE) begin
        row[i] = coef[COEF_W * (TAPS - 1 - i) +: COEF_W];
      end else begin
        row[i] = coef[COEF_W * i +: COEF_W];
      end
    end
  end

  // MULTIPLY, NIBBLE PRODUCTS
  // Each coefficient splits into an unsigned low nibble and a signed high
  // nibble, so a stage holds one small array multiplier.
  logic [1:0][TAPS-1:0][PART_W-1:0] low_q;
  logic [1:0][TAPS-1:0][PART_W-1:0] high_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < TAPS; i++) begin
        low_q[p][i] <= {4'b0000, taps[i + p]} * {{(PART_W - 4){1'b0}}, row[i][3:0]};
        high_q[p][i] <= PART_W'($signed({4'b0000, taps[i + p]}) * $signed({{(PART_W - 4){row[i][COEF_W-1]}}, row[i][COEF_W-1:4]}));
      end
    end
  end

  // MULTIPLY, PRODUCTS
  logic [1:0][TAPS-1:0][PROD_W-1:0] prod_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < TAPS; i++) begin
        prod_q[p][i] <= {{(PROD_W - PART_W){1'b0}}, low_q[p][i]} + {high_q[p][i], 4'b0000};
      end
    end
  end

  // MULTIPLY, TAP PAIRS
  logic [1:0][PAIRS-1:0][PAIR_TOTAL_W-1:0] pair_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < PAIRS; k++) begin
        pair_q[p][k] <= {prod_q[p][2 * k][PROD_W-1], prod_q[p][2 * k]} + {prod_q[p][2 * k + 1][PROD_W-1], prod_q[p][2 * k + 1]};
      end
    end
  end

  // TAP SUM
  logic [1:0][TOTAL_W-1:0] total;
  logic [1:0][TOTAL_W-SHIFT-1:0] sum_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      total[p] = TOTAL_W'(ROUND);
      for (int k = 0; k < PAIRS; k++) begin
        total[p] = total[p] + {{(TOTAL_W - PAIR_TOTAL_W){pair_q[p][k][PAIR_TOTAL_W-1]}}, pair_q[p][k]};
      end
    end
  end

  // The rounding constant is already in, so the fraction bits are dropped.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      sum_q[p] <= total[p][TOTAL_W-1:SHIFT];
    end
  end

  // ROUND AND CLAMP
  logic [1:0][TOTAL_W-SHIFT-1:0] scaled;
  logic [1:0][PIX_W-1:0]       clamped;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      scaled[p] = sum_q[p];
      if (scaled[p][TOTAL_W-SHIFT-1]) begin
        clamped[p] = '0;
      end else if (scaled[p][TOTAL_W-SHIFT-2:PIX_W] != '0) begin
        clamped[p] = '1;
      end else begin
        clamped[p] = scaled[p][PIX_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    ref_pix <= clamped;
  end

endmodule
