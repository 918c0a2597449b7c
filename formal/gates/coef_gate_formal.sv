// Formal miter of the gated coefficient unit against its release 1.2 form.
module coef_gate_formal
  import c2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     bc_load,
  input  logic                     bc_epoch,
  input  logic [GEN_W-1:0]         bc_gen,
  input  logic [PITCH_INT_W-1:0]   bc_pitch,
  input  logic                     bc_round,
  input  logic [COEF_BITS-1:0]     bc_coef,
  input  logic                     bc_par_flip,
  input  logic                     beat_sol
);

  // COEFFICIENT UNITS
  logic [PITCH_INT_W-1:0]   gated_beat_pitch;
  logic                     gated_beat_round;
  logic [COEF_BITS-1:0]     gated_beat_coef;
  logic [GEN_W-1:0]         gated_beat_gen;
  logic                     gated_restart;
  logic [PITCH_INT_W-1:0]   gated_pitch_next;
  logic                     gated_par_flip;
  logic                     gated_dump;
  logic [PITCH_INT_W-1:0]   plain_beat_pitch;
  logic                     plain_beat_round;
  logic [COEF_BITS-1:0]     plain_beat_coef;
  logic [GEN_W-1:0]         plain_beat_gen;
  logic                     plain_restart;
  logic [PITCH_INT_W-1:0]   plain_pitch_next;
  logic                     plain_par_flip;
  logic                     plain_dump;

  lane_coef u_gated (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bc_load     (bc_load),
    .bc_epoch    (bc_epoch),
    .bc_gen      (bc_gen),
    .bc_pitch    (bc_pitch),
    .bc_round    (bc_round),
    .bc_coef     (bc_coef),
    .bc_par_flip (bc_par_flip),
    .beat_sol    (beat_sol),
    .beat_pitch  (gated_beat_pitch),
    .beat_round  (gated_beat_round),
    .beat_coef   (gated_beat_coef),
    .beat_gen    (gated_beat_gen),
    .restart     (gated_restart),
    .pitch_next  (gated_pitch_next),
    .par_flip    (gated_par_flip),
    .dump        (gated_dump)
  );

  lane_coef_ungated u_plain (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_load     (bc_load),
    .bc_epoch    (bc_epoch),
    .bc_gen      (bc_gen),
    .bc_pitch    (bc_pitch),
    .bc_round    (bc_round),
    .bc_coef     (bc_coef),
    .bc_par_flip (bc_par_flip),
    .beat_sol    (beat_sol),
    .beat_pitch  (plain_beat_pitch),
    .beat_round  (plain_beat_round),
    .beat_coef   (plain_beat_coef),
    .beat_gen    (plain_beat_gen),
    .restart     (plain_restart),
    .pitch_next  (plain_pitch_next),
    .par_flip    (plain_par_flip),
    .dump        (plain_dump)
  );

  // STATE PAIRS
  // The held set has no reset in either form and is read only while
  // held_valid is set, so its twins are compared only then.
  logic registers_equal;
  logic held_equal;

  assign registers_equal =
      (u_gated.load_q == u_plain.load_q)
   && (u_gated.epoch_q == u_plain.epoch_q)
   && (u_gated.par_flip == u_plain.par_flip)
   && (u_gated.gen_q == u_plain.gen_q)
   && (u_gated.pitch_q == u_plain.pitch_q)
   && (u_gated.round_q == u_plain.round_q)
   && (u_gated.coef_q == u_plain.coef_q)
   && (u_gated.shadow_pitch == u_plain.shadow_pitch)
   && (u_gated.shadow_round == u_plain.shadow_round)
   && (u_gated.shadow_coef == u_plain.shadow_coef)
   && (u_gated.held_valid == u_plain.held_valid)
   && (u_gated.active_pitch == u_plain.active_pitch)
   && (u_gated.active_round == u_plain.active_round)
   && (u_gated.active_coef == u_plain.active_coef)
   && (u_gated.active_gen == u_plain.active_gen)
   && (u_gated.epoch_line == u_plain.epoch_line);

  assign held_equal =
      (u_gated.held_pitch == u_plain.held_pitch)
   && (u_gated.held_round == u_plain.held_round)
   && (u_gated.held_coef == u_plain.held_coef)
   && (u_gated.held_gen == u_plain.held_gen);

  // RESET
  // Nothing is assumed, not even that the inputs change only at clock
  // edges. The two units start from unrelated states and are compared from
  // the first edge with rst_n low on.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // GATED CLOCK EDGES
  // Count each set's edges against the clock edges at which the set's own
  // load condition or scan_en is high, modulo 4, so that a gate left open
  // is caught as well as one shut.
  logic       shadow_clk;
  logic       active_clk;
  logic       held_clk;
  logic [1:0] shadow_edges = 2'd0;
  logic [1:0] active_edges = 2'd0;
  logic [1:0] held_edges = 2'd0;
  logic [1:0] shadow_enabled = 2'd0;
  logic [1:0] active_enabled = 2'd0;
  logic [1:0] held_enabled = 2'd0;

  assign shadow_clk = u_gated.shadow_clk;
  assign active_clk = u_gated.active_clk;
  assign held_clk = u_gated.held_clk;

  always_ff @(posedge shadow_clk) begin
    shadow_edges <= shadow_edges + 2'd1;
  end

  always_ff @(posedge active_clk) begin
    active_edges <= active_edges + 2'd1;
  end

  always_ff @(posedge held_clk) begin
    held_edges <= held_edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || u_gated.update || u_gated.commit || scan_en) begin
      shadow_enabled <= shadow_enabled + 2'd1;
    end
    if (!rst_n || u_gated.commit || u_gated.epoch_q || scan_en) begin
      active_enabled <= active_enabled + 2'd1;
    end
    if (u_gated.region || scan_en) begin
      held_enabled <= held_enabled + 2'd1;
    end
  end

  // EQUIVALENCE
  always_comb begin
    assert (shadow_edges == shadow_enabled);
    assert (active_edges == active_enabled);
    assert (held_edges == held_enabled);
    if (reset_seen) begin
      assert (gated_beat_pitch == plain_beat_pitch);
      assert (gated_beat_round == plain_beat_round);
      assert (gated_beat_coef == plain_beat_coef);
      assert (gated_beat_gen == plain_beat_gen);
      assert (gated_restart == plain_restart);
      assert (gated_pitch_next == plain_pitch_next);
      assert (gated_par_flip == plain_par_flip);
      assert (gated_dump == plain_dump);
      assert (registers_equal);
      assert (!u_plain.held_valid || held_equal);
    end
  end

  // SCENARIOS
  // After a reset, with scan_en low, each value set loads a new row through
  // a gate that was shut at the edge before: the shadow by an update and by
  // a commit, the held set by a region load, the active set by a commit and
  // at an epoch end.
  logic                 armed;
  logic                 shadow_shut = 1'b0;
  logic                 active_shut = 1'b0;
  logic                 held_shut = 1'b0;
  logic                 shadow_updated = 1'b0;
  logic                 shadow_committed = 1'b0;
  logic                 held_loaded = 1'b0;
  logic                 active_committed = 1'b0;
  logic                 active_switched = 1'b0;
  logic [COEF_BITS-1:0] broadcast_row;
  logic [COEF_BITS-1:0] held_row;
  logic [COEF_BITS-1:0] shadow_row;

  assign armed = reset_seen && rst_n && !scan_en;

  always_ff @(posedge clk) begin
    shadow_shut <= !scan_en && !u_gated.shadow_load;
    active_shut <= !scan_en && !u_gated.active_load;
    held_shut <= !scan_en && !u_gated.region;
    shadow_updated <= armed && shadow_shut && u_gated.update
                      && (u_gated.coef_q != u_gated.shadow_coef);
    shadow_committed <= armed && shadow_shut && !u_gated.update && u_gated.commit
                        && (u_gated.held_coef != u_gated.shadow_coef);
    held_loaded <= armed && held_shut && u_gated.region
                   && (u_gated.coef_q != u_gated.held_coef);
    active_committed <= armed && active_shut && u_gated.commit
                        && (u_gated.held_coef != u_gated.active_coef);
    active_switched <= armed && active_shut && !u_gated.commit && u_gated.epoch_q
                       && (u_gated.shadow_coef != u_gated.active_coef);
    broadcast_row <= u_gated.coef_q;
    held_row <= u_gated.held_coef;
    shadow_row <= u_gated.shadow_coef;
  end

  always_comb begin
    cover (shadow_updated && (u_gated.shadow_coef == broadcast_row));
    cover (shadow_committed && (u_gated.shadow_coef == held_row));
    cover (held_loaded && (u_gated.held_coef == broadcast_row));
    cover (active_committed && (u_gated.active_coef == held_row));
    cover (active_switched && (u_gated.active_coef == shadow_row));
  end

endmodule
