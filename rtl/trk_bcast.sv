// One register station of a broadcast bus.
module trk_bcast #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load_in,
  input  logic             epoch_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             load_out,
  output logic             epoch_out,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_out  <= 1'b0;
      epoch_out <= 1'b0;
    end else begin
      load_out  <= load_in;
      epoch_out <= epoch_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
