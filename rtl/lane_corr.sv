// Autocorrelation products at three lags and the epoch sums.
module lane_corr
  import c2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     gclk,
  input  logic                     rst_n,

  // WINDOW REGISTER
  input  logic                     win_corr,
  input  logic                     win_restart,
  input  logic [GEN_W-1:0]         win_gen,
  input  logic [1:0][PIX_W-1:0]    win_pix,
  input  logic [3:0][PIX_W-1:0]    win_lag,

  // RESULT BEAT AT THE ACCUMULATOR STAGE
  input  logic                     acc_valid,
  input  logic                     acc_perr,

  // EPOCH
  input  logic                     dump,
  output logic                     pending,

  // SUMS
  output logic                     sum_valid,
  output logic [GEN_W-1:0]         sum_gen,
  output logic [SUM_W-1:0]         sum_lo,
  output logic [SUM_W-1:0]         sum_mid,
  output logic [SUM_W-1:0]         sum_hi,
  output logic [COUNT_W-1:0]       sum_count,      // two products per pair
  output logic                     sum_perr
);

  localparam int PART_W = PIX_W + 4;
  localparam int PROD_W = 2 * PIX_W;
  localparam int LAG_W = PROD_W + 1;
  localparam int NIBBLES = PIX_W / 4;

  // MULTIPLY, NIBBLE PRODUCTS
  // Pixel 2j meets lag pixels 0 to 2 and pixel 2j+1 lag pixels 1 to 3.
  logic [1:0][2:0][NIBBLES-1:0][PART_W-1:0] part_q;
  logic                                     corr_m1;
  logic                                     restart_m1;
  logic [GEN_W-1:0]                         gen_m1;

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 3; l++) begin
        for (int n = 0; n < NIBBLES; n++) begin
          part_q[p][l][n] <= {4'b0000, win_pix[p]} * {{(PART_W - 4){1'b0}}, win_lag[l + p][4 * n +: 4]};
        end
      end
    end
    gen_m1 <= win_gen;
  end

  // MULTIPLY, PRODUCTS
  logic [1:0][2:0][PROD_W-1:0] prod_q;
  logic                        corr_m2;
  logic                        restart_m2;
  logic [GEN_W-1:0]            gen_m2;

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 3; l++) begin
        prod_q[p][l] <= {{(PROD_W - PART_W){1'b0}}, part_q[p][l][0]}
                        + {{(PROD_W - PART_W - 4){1'b0}}, part_q[p][l][1], 4'b0000}
                        + {part_q[p][l][2], 8'b00000000};
      end
    end
    gen_m2 <= gen_m1;
  end

  // MULTIPLY, LAG SUMS
  logic [2:0][LAG_W-1:0] lag_q;
  logic                  corr_m3;
  logic                  restart_m3;
  logic [GEN_W-1:0]      gen_m3;

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 3; l++) begin
      lag_q[l] <= {1'b0, prod_q[0][l]} + {1'b0, prod_q[1][l]};
    end
    gen_m3 <= gen_m2;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      corr_m1 <= 1'b0;
      corr_m2 <= 1'b0;
      corr_m3 <= 1'b0;
      restart_m1 <= 1'b0;
      restart_m2 <= 1'b0;
      restart_m3 <= 1'b0;
    end else begin
      corr_m1 <= win_corr;
      corr_m2 <= corr_m1;
      corr_m3 <= corr_m2;
      restart_m1 <= win_restart;
      restart_m2 <= restart_m1;
      restart_m3 <= restart_m2;
    end
  end

  // ACCUMULATE
  // A region row start restarts the sums and the count but not the parity
  // flag, so an error seen earlier in the epoch is still reported.
  logic [2:0][SUM_W-1:0] acc;
  logic [COUNT_W-2:0]    pairs;
  logic                  perr;
  logic [GEN_W-1:0]      gen;

  logic [2:0][SUM_W-1:0] acc_total;
  logic [COUNT_W-2:0]    pairs_total;
  logic                  perr_total;
  logic [GEN_W-1:0]      gen_total;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic [SUM_W-1:0] base;
      logic [SUM_W-1:0] add;
      base = restart_m3 ? '0 : acc[l];
      add = corr_m3 ? {{(SUM_W - LAG_W){1'b0}}, lag_q[l]} : '0;
      acc_total[l] = base + add;
    end
    pairs_total = (restart_m3 ? '0 : pairs) + (COUNT_W - 1)'(corr_m3);
    perr_total = perr || (acc_valid && acc_perr);
    gen_total = restart_m3 ? gen_m3 : gen;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc <= '0;
      pairs <= '0;
      perr <= 1'b0;
      gen <= '0;
      pending <= 1'b0;
    end else begin
      if (dump) begin
        acc <= '0;
        pairs <= '0;
        perr <= 1'b0;
      end else begin
        acc <= acc_total;
        pairs <= pairs_total;
        perr <= perr_total;
      end
      gen <= gen_total;
      pending <= !dump && (pending || acc_valid || restart_m3);
    end
  end

  // DUMP
  logic [COUNT_W-2:0] sum_pairs;

  assign sum_count = {sum_pairs, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_gen <= '0;
      sum_lo <= '0;
      sum_mid <= '0;
      sum_hi <= '0;
      sum_pairs <= '0;
      sum_perr <= 1'b0;
    end else begin
      sum_valid <= dump;
      if (dump) begin
        sum_gen <= gen_total;
        sum_lo <= acc_total[0];
        sum_mid <= acc_total[1];
        sum_hi <= acc_total[2];
        sum_pairs <= pairs_total;
        sum_perr <= perr_total;
      end
    end
  end

endmodule
