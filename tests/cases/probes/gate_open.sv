// Holds lane 2's clock gate enable high once the core reset has ended.
module probes_gate_open;

  initial begin
    wait (c2c_tb.rst_n === 1'b1);
    repeat (20) begin
      @(posedge c2c_tb.clk);
    end
    force c2c_tb.dut.u_lane2.u_clkctl.enable = 1'b1;
  end

endmodule
