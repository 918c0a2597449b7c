// Read-data abstraction of the 256x64 SRAM macro for the line buffer miter.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // The word read is free. The miter gives both twins of a bank the same
  // free word in each step, which the wrapper proof justifies.
  logic [63:0] oracle;

  formal_anyseq u_oracle (
    .value (oracle)
  );

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= oracle;
    end
  end

endmodule
