// One radix-4 restoring division step.
module trk_divstep (
  input  logic [13:0] partial,
  input  logic [11:0] divisor,
  input  logic [13:0] divisor3,
  output logic [1:0]  digit,
  output logic [11:0] remainder
);

  // Bits 13 and 12 of a kept difference are zero, see below.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] minus1;
  logic [14:0] minus2;
  logic [14:0] minus3;
  /* verilator lint_on UNUSEDSIGNAL */

  assign minus1 = {1'b0, partial} - {3'b000, divisor};
  assign minus2 = {1'b0, partial} - {2'b00, divisor, 1'b0};
  assign minus3 = {1'b0, partial} - {1'b0, divisor3};

  // The partial remainder is below four divisors, so the kept
  // remainder is below one divisor and fits in 12 bits.
  always_comb begin
    if (!minus3[14]) begin
      digit     = 2'd3;
      remainder = minus3[11:0];
    end else if (!minus2[14]) begin
      digit     = 2'd2;
      remainder = minus2[11:0];
    end else if (!minus1[14]) begin
      digit     = 2'd1;
      remainder = minus1[11:0];
    end else begin
      digit     = 2'd0;
      remainder = partial[11:0];
    end
  end

endmodule
