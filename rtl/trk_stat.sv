// Tracker statistics: Newton updates broadcast and dumps accepted, read as TSTAT.
module trk_stat
  import c2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accepted,      // pair_valid of trk_sum: a dump accepted one cycle earlier
  input  logic        copy_load,     // copy broadcast station: a load presented to the lanes
  input  logic        copy_region,   // copy broadcast station: the load is a region load
  output logic [31:0] tstat          // {ACCEPTS, UPDATES}
);

  // COUNTERS
  // Both take their events from registers, so nothing is added in front of
  // a register of the Newton stage or the broadcast. They wrap and are
  // cleared only by the core reset.
  logic [15:0] accepts;
  logic [15:0] updates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepts <= '0;
      updates <= '0;
    end else begin
      if (accepted) begin
        accepts <= accepts + 16'd1;
      end
      if (copy_load && !copy_region) begin
        updates <= updates + 16'd1;
      end
    end
  end

  assign tstat = {accepts, updates};

endmodule
