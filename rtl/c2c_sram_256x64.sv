// Single-port 256x64 SRAM bank with its own clock gate.
module c2c_sram_256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro takes an edge only in the cycles whose inputs it accepts, and
  // holds its read data between them, as it does with ce low.
  logic gclk;

  c2c_icg u_icg (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram_256x64 u_mem (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gclk),
    .ce_in   (ce)
  );

endmodule
