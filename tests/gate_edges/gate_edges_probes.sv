`timescale 1ns/1ps

// GATE RULE
// Counts one gate's clock edges against the cycles of its own clock input in
// which its registers load. Counting starts when the bench first releases
// the core reset and covers the cycles in which the bench holds scan_en low.
// The mode is read from the bench, not from the cell's test pin, because a
// test pin stuck high must show as extra edges rather than as a gate that is
// never judged. Each edge is paired with its cycle at the falling edge that
// follows, so a gate that opens one cycle late fails even when the totals
// agree. Every edge must also come in the time step of a rising edge of the
// gate's own clock input. A gate on an inverted clock opens half a cycle early
// and still pairs each edge with a load, so only its timing shows it.
module gate_edges_rule #(
  parameter string GATE = "",
  parameter string KIND = ""
) (
  input logic clk,
  input logic gclk,
  input logic test_en,
  input logic need
);

  bit armed = 1'b0;
  bit pending = 1'b0;                         // a judged cycle awaits its falling edge
  bit needed = 1'b0;
  bit passed = 1'b0;
  longint cycles = 0;
  longint edges = 0;
  longint needs = 0;
  longint extra = 0;                          // edges in cycles without a load
  longint missing = 0;                        // loads without an edge
  longint unknown = 0;
  longint test_high = 0;                      // cycles with the test pin not low
  longint misaligned = 0;                     // edges away from a rising edge of clk
  realtime clk_rise = -1.0;
  realtime gclk_rise = -1.0;
  bit gclk_waiting = 1'b0;                    // an edge not yet matched to a clk rise

  initial begin
    wait (c2c_tb.rst_n === 1'b0);
    @(posedge c2c_tb.rst_n);
    armed = 1'b1;
  end

  // Either edge can be seen first within a time step, so an edge that finds
  // no clk rise at its own time waits for one in the same step.
  always @(posedge clk) begin
    clk_rise = $realtime;
    if (gclk_waiting) begin
      if (gclk_rise != clk_rise) begin
        misaligned++;
      end
      gclk_waiting = 1'b0;
    end
    if (armed && c2c_tb.scan_en === 1'b0) begin
      cycles++;
      pending = 1'b1;
      needed = (need === 1'b1);
      if (need === 1'b1) begin
        needs++;
      end else if (need !== 1'b0) begin
        unknown++;
      end
      if (test_en !== 1'b0) begin
        test_high++;
      end
    end
  end

  always @(posedge gclk) begin
    if (armed && c2c_tb.scan_en === 1'b0) begin
      edges++;
      passed = 1'b1;
      if (gclk !== 1'b1) begin
        unknown++;
      end
      if ($realtime != clk_rise) begin
        if (gclk_waiting) begin
          misaligned++;
        end
        gclk_rise = $realtime;
        gclk_waiting = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (pending && passed && !needed) begin
      extra++;
    end
    if (pending && needed && !passed) begin
      missing++;
    end
    pending = 1'b0;
    passed = 1'b0;
  end

  final begin
    string scope;
    int cut;
    if (gclk_waiting) begin
      misaligned++;
    end
    if (pending && passed && !needed) begin
      extra++;
    end
    if (pending && needed && !passed) begin
      missing++;
    end
    scope = $sformatf("%m");
    cut = scope.len() - 1;
    while (cut > 0 && scope[cut] != ".") begin
      cut--;
    end
    $display("gate-edges rule %s.%s kind %s cycles %0d edges %0d needs %0d extra %0d missing %0d unknown %0d misaligned %0d test %0d",
             scope.substr(0, cut - 1), GATE, KIND, cycles, edges, needs, extra, missing, unknown, misaligned, test_high);
  end

endmodule

// GATE INVENTORY
// Every wrapper and every clock gate cell reports itself, so a gate without
// a rule, or a bare cell outside the wrapper, is found by name.
module gate_edges_wrapper;

  final begin
    $display("gate-edges wrapper %m");
  end

endmodule

module gate_edges_cell;

  final begin
    $display("gate-edges cell %m");
  end

endmodule

bind c2c_icg gate_edges_wrapper gate_edges_wrapper ();
bind ICGx2_ASAP7_75t_R gate_edges_cell gate_edges_cell ();
bind ICGx3_ASAP7_75t_R gate_edges_cell gate_edges_cell ();

`define GATE_RULE(TARGET, PATH, TYPE, LOAD, INSTANCE) \
  bind TARGET gate_edges_rule #(.GATE(`"PATH`"), .KIND(`"TYPE`")) INSTANCE ( \
    .clk(PATH.clk), .gclk(PATH.gclk), .test_en(PATH.test_en), .need(LOAD));

// DATAPATH GATE
`GATE_RULE(lane_clkctl, u_icg, datapath, enable, rule_icg)

// SRAM GATES
`GATE_RULE(c2c_sram_256x64, u_icg, sram, u_mem.ce_in, rule_icg)
`GATE_RULE(c2c_sram_128x64, u_icg, sram, u_mem.ce_in, rule_icg)

// LINE BUFFER GATES
`GATE_RULE(lane_linebuf, u_wdata_icg, register, wr_valid, rule_wdata_icg)
`GATE_RULE(lane_linebuf, g_near_ring[0].g_slot[0].u_icg, register, g_near_ring[0].g_slot[0].load, rule_near_0_0)
`GATE_RULE(lane_linebuf, g_near_ring[0].g_slot[1].u_icg, register, g_near_ring[0].g_slot[1].load, rule_near_0_1)
`GATE_RULE(lane_linebuf, g_near_ring[0].g_slot[2].u_icg, register, g_near_ring[0].g_slot[2].load, rule_near_0_2)
`GATE_RULE(lane_linebuf, g_near_ring[0].g_slot[3].u_icg, register, g_near_ring[0].g_slot[3].load, rule_near_0_3)
`GATE_RULE(lane_linebuf, g_near_ring[1].g_slot[0].u_icg, register, g_near_ring[1].g_slot[0].load, rule_near_1_0)
`GATE_RULE(lane_linebuf, g_near_ring[1].g_slot[1].u_icg, register, g_near_ring[1].g_slot[1].load, rule_near_1_1)
`GATE_RULE(lane_linebuf, g_near_ring[1].g_slot[2].u_icg, register, g_near_ring[1].g_slot[2].load, rule_near_1_2)
`GATE_RULE(lane_linebuf, g_near_ring[1].g_slot[3].u_icg, register, g_near_ring[1].g_slot[3].load, rule_near_1_3)
`GATE_RULE(lane_linebuf, g_far_slot[0].u_icg, register, g_far_slot[0].load, rule_far_0)
`GATE_RULE(lane_linebuf, g_far_slot[1].u_icg, register, g_far_slot[1].load, rule_far_1)
`GATE_RULE(lane_linebuf, g_far_slot[2].u_icg, register, g_far_slot[2].load, rule_far_2)
`GATE_RULE(lane_linebuf, g_far_slot[3].u_icg, register, g_far_slot[3].load, rule_far_3)
`GATE_RULE(lane_linebuf, g_far_slot[4].u_icg, register, g_far_slot[4].load, rule_far_4)
`GATE_RULE(lane_linebuf, g_far_slot[5].u_icg, register, g_far_slot[5].load, rule_far_5)
`GATE_RULE(lane_linebuf, g_far_slot[6].u_icg, register, g_far_slot[6].load, rule_far_6)
`GATE_RULE(lane_linebuf, g_far_slot[7].u_icg, register, g_far_slot[7].load, rule_far_7)

// COEFFICIENT GATES
// The loads are the registers' own branch conditions, the reset included.
`GATE_RULE(lane_coef, u_shadow_icg, register, !rst_n || update || commit, rule_shadow_icg)
`GATE_RULE(lane_coef, u_active_icg, register, !rst_n || commit || epoch_q, rule_active_icg)
`GATE_RULE(lane_coef, u_held_icg, register, region, rule_held_icg)

`undef GATE_RULE
