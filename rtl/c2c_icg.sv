// Integrated clock gate with scan enable.
module c2c_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK (gclk),
    .ENA  (en),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
