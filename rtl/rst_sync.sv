// Reset synchronizer with a registered fan-out.
module rst_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  output logic [COPIES-1:0] rst_out_n
);

  logic rst_sync_n;

  c2c_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_sync_n)
  );

  // FAN-OUT
  // Only one register follows the synchronizer, so that a ring reset of the
  // minimum length of four cycles reaches the station before it ends.
  always_ff @(posedge clk) begin
    rst_out_n <= {COPIES{rst_sync_n}};
  end

endmodule
