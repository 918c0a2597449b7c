// Enable of the lane's datapath clock gate.
module lane_clkctl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat,
  input  logic draining,
  input  logic pending,
  output logic gclk
);

  // Hold the gate open for more than the seven stages behind the port
  // register, so the last result and its line buffer write complete.
  localparam int HOLD = 8;
  localparam int HOLD_W = $clog2(HOLD + 1);

  logic [HOLD_W-1:0] hold;
  logic              busy;
  logic              enable;

  assign busy = beat || draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= HOLD_W'(HOLD);
    end else if (busy) begin
      hold <= HOLD_W'(HOLD);
    end else if (hold != '0) begin
      hold <= hold - 1'b1;
    end
  end

  assign enable = !rst_n || busy || pending || (hold != '0);

  c2c_icg #(
    .DRIVE (2)
  ) u_icg (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

endmodule
