`timescale 1ns/1ps

// LANE CLOCK GATE PROBE
// Bound to the kit's clock gate cell rather than named by path, because the
// cell stays an instance in the RTL, in the mutant netlists and in the top's
// netlist runs, and its instance path names the lane.
module c2c_tb_gate_probe (
  input logic GCLK
);

  int lane;

  function automatic int lane_of(input string path);
    int found;
    found = -1;
    for (int i = 0; i + 4 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "lane" && path[i + 4] >= "0" && path[i + 4] <= "3") begin
        found = int'(path[i + 4]) - int'("0");
      end
    end
    return found;
  endfunction

  initial begin
    lane = lane_of($sformatf("%m"));
    if (lane >= 0) begin
      c2c_tb.gate_probes[lane]++;
    end else begin
      c2c_tb.gate_strays++;
    end
  end

  always @(posedge GCLK) begin
    if (lane >= 0) begin
      c2c_tb.gate_edges[lane]++;
    end
  end

endmodule

// Marks an RTL lane, in which the probe above must be found.
module c2c_tb_gate_marker;

  initial begin
    c2c_tb.gate_markers++;
  end

endmodule

// RESET SYNCHRONIZER SKEW
// While the bench asks for it, the second synchronizer flop takes its value
// one cycle later at an assertion and one cycle earlier or later at a
// release, as a first flop that resolves late or early would. The fan-out
// register then moves every rst_out_n copy by exactly that cycle. The flop is
// forced rather than rst_out_n, so the short step at each forced edge stays
// inside rst_sync and never reaches the other clock domain.
module c2c_tb_reset_skew (
  input logic clk,
  input logic sync_first,                     // u_sync.sync_q1
  input logic copy                            // rst_out_n[0]
);

  string names [4];
  int index;
  bit forced;
  logic second_now;                           // the flop's own value after this edge
  logic second_last;                          // and after the edge before
  logic value;

  initial begin
    names[0] = "u_rst_sync_core.";
    names[1] = "u_rst_sync_ring.";
    names[2] = "u_rst_sync_ring_in_core.";
    names[3] = "u_rst_sync_core_in_ring.";
    forced = 1'b0;
    second_now = 1'b0;
    index = -1;
    for (int k = 0; k < 4; k++) begin
      if (contains($sformatf("%m"), names[k])) begin
        index = k;
      end
    end
    if (index >= 0) begin
      c2c_tb.skew_agents[index]++;
    end else begin
      c2c_tb.skew_strays++;
    end
  end

  function automatic bit contains(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    second_last = second_now;
    second_now = sync_first;
    #(0.001);
    value = second_now;
    if (index >= 0 && c2c_tb.skew_late_assert[index]) begin
      value = value | second_last;
    end
    if (index >= 0 && c2c_tb.skew_early_release[index]) begin
      value = value | sync_first;
    end
    if (index >= 0 && c2c_tb.skew_late_release[index]) begin
      value = value & second_last;
    end
    if (index >= 0 && (c2c_tb.skew_late_assert[index] || c2c_tb.skew_early_release[index] || c2c_tb.skew_late_release[index])) begin
      force u_sync.sync_q2 = value;
      forced = 1'b1;
    end else if (forced) begin
      force u_sync.sync_q2 = value;
      release u_sync.sync_q2;
      forced = 1'b0;
    end

    // The core copy as the lanes see it in the cycle that this edge starts
    if (index == 0) begin
      c2c_tb.lane_rst_probed[c2c_tb.cycle % 16] = (copy !== 1'b1);
      c2c_tb.lane_rst_probed_cycle[c2c_tb.cycle % 16] = c2c_tb.cycle;
    end
  end

endmodule

bind ICGx2_ASAP7_75t_R c2c_tb_gate_probe gate_probe (.GCLK(GCLK));
bind lane_clkctl c2c_tb_gate_marker gate_marker ();
bind rst_sync c2c_tb_reset_skew reset_skew (.clk(clk), .sync_first(u_sync.sync_q1), .copy(rst_out_n[0]));
