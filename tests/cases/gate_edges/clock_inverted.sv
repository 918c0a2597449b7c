// Drives the gate of lane 3's near ring 0, slot 2 as if its clock pin were inverted.
// The pin itself cannot be forced, because the simulator joins it with the
// line buffer's clock net and the force would reach every gate of the lane.
// The force goes on the cell's output instead, with a copy of the cell's latch
// that is open while the clock is high. The slot's registers then load half a
// cycle early, on the same words, so the bench still passes.
module gate_edges_clock_inverted;

  logic enable_latch;

  always_latch begin
    if (c2c_tb.dut.u_lane3.u_linebuf.g_near_ring[0].g_slot[2].u_icg.g_cell.u_cell.CLK) begin
      enable_latch = c2c_tb.dut.u_lane3.u_linebuf.g_near_ring[0].g_slot[2].u_icg.g_cell.u_cell.ENA
                     | c2c_tb.dut.u_lane3.u_linebuf.g_near_ring[0].g_slot[2].u_icg.g_cell.u_cell.SE;
    end
  end

  initial begin
    wait (c2c_tb.rst_n === 1'b1);
    repeat (20) begin
      @(posedge c2c_tb.clk);
    end
    force c2c_tb.dut.u_lane3.u_linebuf.g_near_ring[0].g_slot[2].u_icg.g_cell.u_cell.GCLK =
      !c2c_tb.dut.u_lane3.u_linebuf.g_near_ring[0].g_slot[2].u_icg.g_cell.u_cell.CLK && enable_latch;
  end

endmodule
