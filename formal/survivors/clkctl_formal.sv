// Check of the lane's datapath clock gate against its table of delivered edges.
module clkctl_formal (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat,
  input  logic draining,
  input  logic pending
);

  logic gclk;

  lane_clkctl u_dut (.*);

  // EDGE RULE
  // The table of the specification (Broadcast capture and the clock gate),
  // taken at this unit: beat is the port register's output, so a beat, the
  // drain or the reset in cycle u covers edges u to u + 8, and pending and
  // scan_en cover only their own edge.
  logic       gate_toggle = 1'b0;
  logic       toggle_before = 1'b0;
  logic [7:0] busy_history = 8'd0;
  logic       expected = 1'b0;
  logic       reset_seen = 1'b0;
  logic       checked = 1'b0;
  logic       delivered;

  always_ff @(posedge gclk) begin
    gate_toggle <= !gate_toggle;
  end

  always_ff @(posedge clk) begin
    toggle_before <= gate_toggle;
    busy_history  <= {busy_history[6:0], !rst_n || beat || draining};
    expected      <= scan_en || pending || !rst_n || beat || draining || (busy_history != 8'd0);
    reset_seen    <= reset_seen || !rst_n;
    checked       <= reset_seen;
  end

  assign delivered = (gate_toggle != toggle_before);

  always_comb begin
    if (checked) begin
      assert (delivered == expected);
    end
  end

  // COVER
  logic scan_only = 1'b0;
  logic last_hold = 1'b0;

  always_ff @(posedge clk) begin
    scan_only <= scan_en && !pending && rst_n && !beat && !draining && (busy_history == 8'd0);
    last_hold <= !scan_en && !pending && rst_n && !beat && !draining && (busy_history == 8'h80);
  end

  always_comb begin
    if (checked) begin
      cover (!delivered);
      cover (delivered && scan_only);
      cover (delivered && last_hold);
    end
  end

endmodule
