// Holds the enable of lane 1's shadow gate high once the core reset has ended.
// The force is on the cell's pin, which the simulator joins with the net above
// it. The shadow gate's rule is made from its registers' own branch
// conditions rather than from that net, so the rule still sees the true
// loads, and the bench still passes because every extra edge finds the
// registers holding.
module gate_edges_held_open;

  initial begin
    wait (c2c_tb.rst_n === 1'b1);
    repeat (20) begin
      @(posedge c2c_tb.clk);
    end
    force c2c_tb.dut.u_lane1.u_coef.u_shadow_icg.g_cell.u_cell.ENA = 1'b1;
  end

endmodule
