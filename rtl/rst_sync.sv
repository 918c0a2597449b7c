// Reset synchronizer with a registered fan-out.
module rst_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  output logic [COPIES-1:0] rst_out_n
);

  logic rst_sync_n;
  logic rst_root_n;

  c2c_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_sync_n)
  );

  // FAN-OUT
  always_ff @(posedge clk) begin
    rst_root_n <= rst_sync_n;
    rst_out_n  <= {COPIES{rst_root_n}};
  end

endmodule
