// Holds the enable of lane 2's active gate low once the core reset has ended.
// The force also drives the enable net above the pin, but the gate's rule is
// made from its registers' branch conditions, so it still counts the loads
// that the stopped clock misses.
module gate_edges_held_shut;

  initial begin
    wait (c2c_tb.rst_n === 1'b1);
    repeat (20) begin
      @(posedge c2c_tb.clk);
    end
    force c2c_tb.dut.u_lane2.u_coef.u_active_icg.g_cell.u_cell.ENA = 1'b0;
  end

endmodule
