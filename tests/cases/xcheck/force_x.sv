// Leaves lane 0's row-start flag unknown once the core reset has ended.
module xcheck_force_x;

  initial begin
    wait (c2c_tb.rst_n === 1'b1);
    repeat (20) begin
      @(posedge c2c_tb.clk);
    end
    force c2c_tb.dut.u_lane0.u_output.res_sol = 1'bx;
  end

endmodule
