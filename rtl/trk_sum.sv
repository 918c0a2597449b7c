// Receive stations and adder tree for the lanes' epoch sums.
module trk_sum
  import c2c_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    checks_on,   // assertions only
  input  logic [3:0]              sum_valid,
  input  logic [3:0][GEN_W-1:0]   sum_gen,
  input  logic [3:0][SUM_W-1:0]   sum_lo,
  input  logic [3:0][SUM_W-1:0]   sum_mid,
  input  logic [3:0][SUM_W-1:0]   sum_hi,
  input  logic [3:0][COUNT_W-1:0] sum_count,
  input  logic [3:0]              sum_perr,
  input  logic                    track_en,
  input  logic                    perr_use,
  input  logic                    waiting,
  input  logic                    cancel,
  input  logic [GEN_W-1:0]        active_gen,
  input  logic [GEN_W-1:0]        measured_gen,
  input  logic                    sticky_clear,
  output logic                    total_valid,
  output logic [TSUM_W-1:0]       total_lo,
  output logic [TSUM_W-1:0]       total_mid,
  output logic [TSUM_W-1:0]       total_hi,
  output logic [TCOUNT_W-1:0]     total_count,
  output logic                    sticky_perr,
  output logic                    sticky_old_gen,
  output logic                    accepted       // pair_valid: a dump accepted in the cycle before
);

  localparam int SUM_PAIR_W = SUM_W + 1;
  localparam int COUNT_PAIR_W = COUNT_W + 1;

  // RECEIVE STATIONS
  logic [3:0]              first_valid;
  logic [3:0][GEN_W-1:0]   first_gen;
  logic [3:0][SUM_W-1:0]   first_lo;
  logic [3:0][SUM_W-1:0]   first_mid;
  logic [3:0][SUM_W-1:0]   first_hi;
  logic [3:0][COUNT_W-2:0] first_count;   // pairs: the product count is even
  logic [3:0]              first_perr;

  logic [3:0]              second_valid;
  logic [3:0][GEN_W-1:0]   second_gen;
  logic [3:0][SUM_W-1:0]   second_lo;
  logic [3:0][SUM_W-1:0]   second_mid;
  logic [3:0][SUM_W-1:0]   second_hi;
  logic [3:0][COUNT_W-2:0] second_count;
  logic [3:0]              second_perr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= '0;
      second_valid <= '0;
    end else begin
      first_valid  <= sum_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_gen    <= sum_gen;
    first_lo     <= sum_lo;
    first_mid    <= sum_mid;
    first_hi     <= sum_hi;
    for (int lane = 0; lane < 4; lane++) begin
      first_count[lane] <= sum_count[lane][COUNT_W-1:1];
    end
    first_perr   <= sum_perr;
    second_gen   <= first_gen;
    second_lo    <= first_lo;
    second_mid   <= first_mid;
    second_hi    <= first_hi;
    second_count <= first_count;
    second_perr  <= first_perr;
  end

  // ACCEPTANCE
  // The sums count only when both they and the pitch captured for their
  // epoch belong to the active generation. Unless perr_use is set, a dump
  // that any lane flagged with a parity error is not accepted either.
  logic dump;
  logic perr_ok;
  logic gen_ok;
  logic accept;

  assign dump    = second_valid[0];
  assign perr_ok = perr_use || !(|second_perr);
  assign gen_ok  = (second_gen[0] == active_gen) && (measured_gen == active_gen);
  assign accept  = dump && perr_ok && gen_ok && track_en && !waiting && !cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_perr    <= 1'b0;
      sticky_old_gen <= 1'b0;
    end else begin
      if (|(second_valid & second_perr)) begin
        sticky_perr <= 1'b1;
      end else if (sticky_clear) begin
        sticky_perr <= 1'b0;
      end
      if (dump && !gen_ok) begin
        sticky_old_gen <= 1'b1;
      end else if (sticky_clear) begin
        sticky_old_gen <= 1'b0;
      end
    end
  end

  // ADDER TREE
  logic                    pair_valid;
  logic [1:0][SUM_PAIR_W-1:0]  pair_lo;
  logic [1:0][SUM_PAIR_W-1:0]  pair_mid;
  logic [1:0][SUM_PAIR_W-1:0]  pair_hi;
  logic [1:0][COUNT_PAIR_W-1:0] pair_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      pair_valid  <= accept;
      total_valid <= pair_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_lo[pair]    <= {1'b0, second_lo[2*pair]} + {1'b0, second_lo[2*pair+1]};
      pair_mid[pair]   <= {1'b0, second_mid[2*pair]} + {1'b0, second_mid[2*pair+1]};
      pair_hi[pair]    <= {1'b0, second_hi[2*pair]} + {1'b0, second_hi[2*pair+1]};
      pair_count[pair] <= {1'b0, second_count[2*pair], 1'b0} + {1'b0, second_count[2*pair+1], 1'b0};
    end
    total_lo    <= {1'b0, pair_lo[0]} + {1'b0, pair_lo[1]};
    total_mid   <= {1'b0, pair_mid[0]} + {1'b0, pair_mid[1]};
    total_hi    <= {1'b0, pair_hi[0]} + {1'b0, pair_hi[1]};
    total_count <= {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
  end

  assign accepted = pair_valid;

  // LANE AGREEMENT
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && dump) begin
      assert (second_valid == 4'hF)
        else $error("lanes dumped their sums in different cycles");
      assert ((second_gen[1] == second_gen[0]) && (second_gen[2] == second_gen[0]) && (second_gen[3] == second_gen[0]))
        else $error("lanes dumped different generations");
    end
  end

endmodule
