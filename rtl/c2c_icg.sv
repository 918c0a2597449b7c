// Integrated clock gate with scan enable.
module c2c_icg #(
  parameter int DRIVE = 3                     // 2 for the lane's datapath gate
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Only the datapath gate is an ICGx2, since the bench's gate probe binds to
  // that cell and counts one in each lane.
  if (DRIVE == 2) begin : g_cell
    ICGx2_ASAP7_75t_R u_cell (
      .GCLK (gclk),
      .ENA  (en),
      .SE   (test_en),
      .CLK  (clk)
    );
  end else begin : g_cell
    ICGx3_ASAP7_75t_R u_cell (
      .GCLK (gclk),
      .ENA  (en),
      .SE   (test_en),
      .CLK  (clk)
    );
  end

endmodule
