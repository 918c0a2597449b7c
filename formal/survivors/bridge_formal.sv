// Equivalence and crossing harness of the ring bridge against a mutated copy.
module bridge_formal
  import c2c_pkg::*;
(
  input  logic                clk,
  input  logic                ring_clk,
  input  logic                core_reset_n,      // free core reset, taken at core edges
  input  logic                core_seen_n,       // free core reset as the ring half sees it
  input  logic                ring_release,
  input  logic                req_start,
  input  logic                next_write,
  input  logic [15:0]         next_addr,
  input  logic [63:0]         next_wdata,
  input  logic                recipe_grant,
  input  logic [63:0]         recipe_rdata,
  input  logic                pitch_grant,
  input  logic [63:0]         pitch_rdata,
  input  logic                coef_grant,
  input  logic [63:0]         coef_rdata,
  input  logic [REGION_W-1:0] active_id,
  input  logic                waiting,
  input  logic                sticky_perr,
  input  logic                sticky_old_gen,
  input  logic [PITCH_W-1:0]  tracked_pitch,
  input  logic [GEN_W-1:0]    active_gen,
  input  logic [31:0]         tstat
);

  // The crossing check runs on the mutated copy alone, and its environment
  // follows that copy.
`ifdef CROSSING
  `define ENV u_dut
`else
  `define ENV u_gold
`endif

  // RESETS
  // The ring reset acts once, at the start, for at least two ring edges. The
  // core half sees it through three core flops, as behind
  // u_rst_sync_ring_in_core. The core reset is free at both halves.
  logic       ring_rst_n = 1'b0;
  logic [1:0] ring_reset_edges = 2'd0;
  logic [2:0] seen_chain = 3'd0;
  logic       ring_rst_seen_n;
  logic       rst_n;
  logic       core_rst_seen_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && (ring_reset_edges != 2'd3)) begin
      ring_reset_edges <= ring_reset_edges + 2'd1;
    end
    if (ring_release && (ring_reset_edges >= 2'd2)) begin
      ring_rst_n <= 1'b1;
    end
    core_rst_seen_n <= core_seen_n;
  end

  always_ff @(posedge clk) begin
    seen_chain <= {seen_chain[1:0], ring_rst_n};
    rst_n <= core_reset_n;
  end

  assign ring_rst_seen_n = seen_chain[2];

  // RING STATION
  // One request at a time, from the station's request registers, which are
  // loaded only while no request is open and hold while the bridge has one
  // (specification, Register ring and bridge). The response is read from
  // resp_valid until the next request starts.
  logic        req_write;
  logic [15:0] req_addr;
  logic [63:0] req_wdata;

  always_ff @(posedge ring_clk) begin
    if (!`ENV.ring_busy && !req_start) begin
      req_write <= next_write;
      req_addr  <= next_addr;
      req_wdata <= next_wdata;
    end
  end

`ifndef CROSSING
  // GOLD
  logic                gold_resp_valid;
  logic [1:0]          gold_resp_status;
  logic [63:0]         gold_resp_data;
  logic                gold_mem_we;
  logic [7:0]          gold_mem_addr;
  logic [63:0]         gold_mem_wdata;
  logic                gold_recipe_req;
  logic                gold_pitch_req;
  logic                gold_coef_req;
  logic                gold_ring_pitch_write;
  logic [REGION_W-1:0] gold_ring_pitch_id;
  logic                gold_track_en;
  logic                gold_par_flip;
  logic                gold_sticky_clear;


  ring_bridge u_gold (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .core_rst_seen_n (core_rst_seen_n),
    .req_start (req_start), .req_write (req_write), .req_addr (req_addr),
    .req_wdata (req_wdata),
    .resp_valid (gold_resp_valid), .resp_status (gold_resp_status), .resp_data (gold_resp_data),
    .clk (clk), .rst_n (rst_n), .ring_rst_seen_n (ring_rst_seen_n),
    .mem_we (gold_mem_we), .mem_addr (gold_mem_addr), .mem_wdata (gold_mem_wdata),
    .recipe_req (gold_recipe_req), .recipe_grant (recipe_grant), .recipe_rdata (recipe_rdata),
    .pitch_req (gold_pitch_req), .pitch_grant (pitch_grant), .pitch_rdata (pitch_rdata),
    .coef_req (gold_coef_req), .coef_grant (coef_grant), .coef_rdata (coef_rdata),
    .ring_pitch_write (gold_ring_pitch_write), .ring_pitch_id (gold_ring_pitch_id),
    .track_en (gold_track_en), .par_flip (gold_par_flip), .sticky_clear (gold_sticky_clear),
    .active_id (active_id), .waiting (waiting), .sticky_perr (sticky_perr), .sticky_old_gen (sticky_old_gen),
    .tracked_pitch (tracked_pitch), .active_gen (active_gen), .tstat (tstat)
  );

`endif

  // MUTATED COPY
  logic                dut_resp_valid;
  logic [1:0]          dut_resp_status;
  logic [63:0]         dut_resp_data;
  logic                dut_mem_we;
  logic [7:0]          dut_mem_addr;
  logic [63:0]         dut_mem_wdata;
  logic                dut_recipe_req;
  logic                dut_pitch_req;
  logic                dut_coef_req;
  logic                dut_ring_pitch_write;
  logic [REGION_W-1:0] dut_ring_pitch_id;
  logic                dut_track_en;
  logic                dut_par_flip;
  logic                dut_sticky_clear;


  ring_bridge_dut u_dut (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .core_rst_seen_n (core_rst_seen_n),
    .req_start (req_start), .req_write (req_write), .req_addr (req_addr),
    .req_wdata (req_wdata),
    .resp_valid (dut_resp_valid), .resp_status (dut_resp_status), .resp_data (dut_resp_data),
    .clk (clk), .rst_n (rst_n), .ring_rst_seen_n (ring_rst_seen_n),
    .mem_we (dut_mem_we), .mem_addr (dut_mem_addr), .mem_wdata (dut_mem_wdata),
    .recipe_req (dut_recipe_req), .recipe_grant (recipe_grant), .recipe_rdata (recipe_rdata),
    .pitch_req (dut_pitch_req), .pitch_grant (pitch_grant), .pitch_rdata (pitch_rdata),
    .coef_req (dut_coef_req), .coef_grant (coef_grant), .coef_rdata (coef_rdata),
    .ring_pitch_write (dut_ring_pitch_write), .ring_pitch_id (dut_ring_pitch_id),
    .track_en (dut_track_en), .par_flip (dut_par_flip), .sticky_clear (dut_sticky_clear),
    .active_id (active_id), .waiting (waiting), .sticky_perr (sticky_perr), .sticky_old_gen (sticky_old_gen),
    .tracked_pitch (tracked_pitch), .active_gen (active_gen), .tstat (tstat)
  );

  // ENVIRONMENT
  // The tracker grants only a memory that the bridge asks for (specification,
  // Register ring and bridge).
  always_comb begin
    assume (!recipe_grant || `ENV.recipe_req);
    assume (!pitch_grant || `ENV.pitch_req);
    assume (!coef_grant || `ENV.coef_req);
  end

  // A station takes a frame only after an idle cycle out of reset and a whole
  // frame (specification, Resets), and at 100 MHz against 1.0 GHz the core
  // half has left the ring reset and its toggles have settled by then. The
  // clocks here are free, so this is assumed as three ring edges after the
  // core half's release.
  logic [1:0] settle_edges = 2'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst_seen_n && (settle_edges != 2'd3)) begin
      settle_edges <= settle_edges + 2'd1;
    end
  end

  always_comb begin
    assume (!req_start || ((settle_edges == 2'd3) && !`ENV.ring_busy && !`ENV.resp_valid));
  end

  logic response_open = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (req_start) begin
      response_open <= 1'b0;
    end else if (`ENV.resp_valid && ring_rst_n) begin
      response_open <= 1'b1;
    end
  end

  // SAME START STATE
  logic core_edge_seen = 1'b0;
  logic ring_edge_seen = 1'b0;

  always_ff @(posedge clk) begin
    core_edge_seen <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    ring_edge_seen <= 1'b1;
  end

  always_comb begin
`ifndef CROSSING
    if (!core_edge_seen && !ring_edge_seen) begin
      `include "bridge_state.svh"
    end
`endif
  end

  // RESPONSE CROSSING
  // The response registers are loaded one core cycle before the acknowledge
  // toggles and hold until the ring half has taken them (specification,
  // Resets). Nothing is checked while the core half sees the ring reset,
  // since it then abandons the request.
  logic       ack_before = 1'b0;
  logic [65:0] response_before;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    ack_before      <= u_dut.ack_toggle;
    response_before <= {u_dut.core_status, u_dut.core_data};
    armed           <= ring_rst_seen_n;
  end

`ifdef CROSSING
  always_comb begin
    if (armed && ring_rst_seen_n && (u_dut.ack_toggle != ack_before)) begin
      assert ({u_dut.core_status, u_dut.core_data} == response_before);
    end
    if (armed && ring_rst_seen_n && (ack_before != u_dut.ack_seen)) begin
      assert ({u_dut.core_status, u_dut.core_data} == response_before);
    end
  end
`else
  // RESPONSE AND CORE PORTS
  always_comb begin
    if (ring_rst_n) begin
      assert (gold_resp_valid == dut_resp_valid);
    end
    if (ring_rst_n && (gold_resp_valid || response_open)) begin
      assert ({gold_resp_status, gold_resp_data} == {dut_resp_status, dut_resp_data});
    end
    assert ({gold_mem_we, gold_mem_addr, gold_mem_wdata} == {dut_mem_we, dut_mem_addr, dut_mem_wdata});
    assert ({gold_recipe_req, gold_pitch_req, gold_coef_req} == {dut_recipe_req, dut_pitch_req, dut_coef_req});
    assert ({gold_ring_pitch_write, gold_ring_pitch_id} == {dut_ring_pitch_write, dut_ring_pitch_id});
    assert ({gold_track_en, gold_par_flip, gold_sticky_clear} == {dut_track_en, dut_par_flip, dut_sticky_clear});
  end
`endif

  // COVER
  always_comb begin
    cover (dut_resp_valid && !req_write && (dut_resp_status == 2'd0) && (u_dut.target == 3'd0));
    cover (dut_resp_valid && req_write && (dut_resp_status == 2'd0));
    cover (armed && ring_rst_seen_n && (u_dut.ack_toggle != ack_before));
  end

endmodule
