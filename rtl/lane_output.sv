// Result flags, parity check and the result port register.
module lane_output
  import c2c_pkg::*;
(
  input  logic                             clk,
  input  logic                             gclk,
  input  logic                             rst_n,

  // WINDOW REGISTER
  input  logic                             win_valid,
  input  logic                             win_sol,
  input  logic                             win_eol,
  input  logic                             win_next_ok,
  input  logic [1:0]                       win_prev_ok,
  input  logic [1:0][PIX_W:0]              win_pix,
  input  logic [TAP_SPAN-1:0][PIX_W:0]     win_prev,

  // REFERENCES
  input  logic [1:0][PIX_W-1:0]            prev_ref,
  input  logic [1:0][PIX_W-1:0]            next_ref,

  // ACCUMULATOR STAGE
  output logic                             acc_valid,
  output logic                             acc_perr,

  // RESULT PORT
  output logic                             res_valid,
  output logic                             res_sol,
  output logic                             res_eol,
  output logic                             res_perr,
  output logic [1:0]                       res_prev_ok,
  output logic [1:0]                       res_next_ok,
  output logic [6*PIX_W-1:0]               res_data
);

  localparam int STAGES = L_OUT - 3;                // window register to result port

  // PARITY CHECK
  logic [TAP_SPAN-1:0] tap_error;
  logic                beat_perr;

  always_comb begin
    for (int k = 0; k < TAP_SPAN; k++) begin
      tap_error[k] = ^win_prev[k];
    end
    beat_perr = (^win_pix[0]) || (^win_pix[1]);
    beat_perr = beat_perr || (win_prev_ok[0] && (|tap_error[TAPS-1:0]));
    beat_perr = beat_perr || (win_prev_ok[1] && (|tap_error[TAPS:1]));
  end

  // FLAG PIPELINE
  logic [STAGES-1:0]                 valid_q;
  logic [STAGES-1:0]                 sol_q;
  logic [STAGES-1:0]                 eol_q;
  logic [STAGES-1:0]                 next_ok_q;
  logic [STAGES-1:0][1:0]            prev_ok_q;
  logic [STAGES-1:0]                 perr_q;
  logic [STAGES-1:0][1:0][PIX_W-1:0] pix_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_q <= '0;
      sol_q <= '0;
      eol_q <= '0;
      next_ok_q <= '0;
      prev_ok_q <= '0;
      perr_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], win_valid};
      sol_q <= {sol_q[STAGES-2:0], win_sol};
      eol_q <= {eol_q[STAGES-2:0], win_eol};
      next_ok_q <= {next_ok_q[STAGES-2:0], win_next_ok};
      prev_ok_q <= {prev_ok_q[STAGES-2:0], win_prev_ok};
      perr_q <= {perr_q[STAGES-2:0], win_valid && beat_perr};
    end
  end

  always_ff @(posedge gclk) begin
    pix_q[0] <= {win_pix[1][PIX_W-1:0], win_pix[0][PIX_W-1:0]};
    for (int s = 1; s < STAGES; s++) begin
      pix_q[s] <= pix_q[s - 1];
    end
  end

  assign acc_valid = valid_q[2];
  assign acc_perr = perr_q[2];

  // RESULT PORT REGISTER
  logic                   last_valid;
  logic                   last_next_ok;
  logic [1:0]             last_prev_ok;
  logic [1:0][PIX_W-1:0]  prev_shown;
  logic [1:0][PIX_W-1:0]  next_shown;

  assign last_valid = valid_q[STAGES-1];
  assign last_next_ok = last_valid && next_ok_q[STAGES-1];
  assign last_prev_ok = last_valid ? prev_ok_q[STAGES-1] : 2'b00;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      prev_shown[k] = last_prev_ok[k] ? prev_ref[k] : '0;
      next_shown[k] = last_next_ok ? next_ref[k] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_sol <= 1'b0;
      res_eol <= 1'b0;
      res_perr <= 1'b0;
      res_prev_ok <= '0;
      res_next_ok <= '0;
      res_data <= '0;
    end else begin
      res_valid <= last_valid;
      res_sol <= last_valid && sol_q[STAGES-1];
      res_eol <= last_valid && eol_q[STAGES-1];
      res_perr <= last_valid && perr_q[STAGES-1];
      res_prev_ok <= last_prev_ok;
      res_next_ok <= {last_next_ok, last_next_ok};
      res_data <= {next_shown, prev_shown, last_valid ? pix_q[STAGES-1] : '0};
    end
  end

endmodule
