// Broadcast capture with the shadow, held region load and active values of the lane.
module lane_coef
  import c2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // BROADCAST
  input  logic                     bc_load,
  input  logic                     bc_epoch,
  input  logic [GEN_W-1:0]         bc_gen,
  input  logic [PITCH_INT_W-1:0]   bc_pitch,
  input  logic                     bc_round,
  input  logic [COEF_BITS-1:0]     bc_coef,
  input  logic                     bc_par_flip,

  // ROW START AT THE PORT REGISTER
  input  logic                     beat_sol,

  // VALUES OF THE BEAT IN THE PORT REGISTER
  output logic [PITCH_INT_W-1:0]   beat_pitch,
  output logic                     beat_round,
  output logic [COEF_BITS-1:0]     beat_coef,
  output logic [GEN_W-1:0]         beat_gen,
  output logic                     restart,
  output logic [PITCH_INT_W-1:0]   pitch_next,
  output logic                     par_flip,

  // EPOCH END AT THE ACCUMULATOR STAGE
  output logic                     dump
);

  localparam logic [COEF_BITS-1:0] UNIT_ROW = COEF_BITS'(64) << (COEF_W * (HALF - 1));
  localparam int DUMP_STAGE = 4;

  // CAPTURE
  logic                     load_q;
  logic                     epoch_q;
  logic [GEN_W-1:0]         gen_q;
  logic [PITCH_INT_W-1:0]   pitch_q;
  logic                     round_q;
  logic [COEF_BITS-1:0]     coef_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      epoch_q <= 1'b0;
      par_flip <= 1'b0;
    end else begin
      load_q <= bc_load;
      epoch_q <= bc_epoch;
      par_flip <= bc_par_flip;
    end
  end

  always_ff @(posedge clk) begin
    gen_q <= bc_gen;
    pitch_q <= bc_pitch;
    round_q <= bc_round;
    coef_q <= bc_coef;
  end

  // VALUE SETS
  logic [PITCH_INT_W-1:0]   shadow_pitch;
  logic                     shadow_round;
  logic [COEF_BITS-1:0]     shadow_coef;
  logic                     held_valid;
  logic [PITCH_INT_W-1:0]   held_pitch;
  logic                     held_round;
  logic [COEF_BITS-1:0]     held_coef;
  logic [GEN_W-1:0]         held_gen;
  logic [PITCH_INT_W-1:0]   active_pitch;
  logic                     active_round;
  logic [COEF_BITS-1:0]     active_coef;
  logic [GEN_W-1:0]         active_gen;

  // CLASSIFY THE LOAD
  // A load is judged against the generation of the beat presented with it,
  // which is the held one when that beat starts a row with a region load.
  // In that cycle no update of the held generation can exist, since the
  // tracker takes no step while a region load waits. A load that carries
  // the held generation then is a region load sent before the row start
  // showed, so it is ignored, and the tracker sends its select again.
  logic             commit;
  logic [GEN_W-1:0] gen_now;
  logic             update;
  logic             region;

  assign commit = beat_sol && held_valid;
  assign gen_now = commit ? held_gen : active_gen;
  assign update = load_q && (gen_q == gen_now) && !commit;
  assign region = load_q && (gen_q == gen_now + 1'b1);

  // VALUE SET CLOCKS
  // Each set loads a few times an epoch, so each has a clock gate enabled
  // by its own load, the reset included.
  logic shadow_load;
  logic active_load;
  logic shadow_clk;
  logic active_clk;
  logic held_clk;

  assign shadow_load = !rst_n || update || commit;
  assign active_load = !rst_n || commit || epoch_q;

  c2c_icg u_shadow_icg (
    .clk     (clk),
    .en      (shadow_load),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  c2c_icg u_active_icg (
    .clk     (clk),
    .en      (active_load),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  c2c_icg u_held_icg (
    .clk     (clk),
    .en      (region),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  // The region values also replace the shadow, so a later epoch cannot
  // bring back an update of the old generation.
  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow_pitch <= PITCH_INT_W'(P_RESET);
      shadow_round <= 1'b0;
      shadow_coef <= UNIT_ROW;
    end else if (update) begin
      shadow_pitch <= pitch_q;
      shadow_round <= round_q;
      shadow_coef <= coef_q;
    end else if (commit) begin
      shadow_pitch <= held_pitch;
      shadow_round <= held_round;
      shadow_coef <= held_coef;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (region) begin
      held_valid <= 1'b1;
    end else if (commit) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_pitch <= PITCH_INT_W'(P_RESET);
      active_round <= 1'b0;
      active_coef <= UNIT_ROW;
      active_gen <= '0;
    end else if (commit) begin
      active_pitch <= held_pitch;
      active_round <= held_round;
      active_coef <= held_coef;
      active_gen <= held_gen;
    end else if (epoch_q) begin
      active_pitch <= shadow_pitch;
      active_round <= shadow_round;
      active_coef <= shadow_coef;
    end
  end

  always_ff @(posedge held_clk) begin
    if (region) begin
      held_pitch <= pitch_q;
      held_round <= round_q;
      held_coef <= coef_q;
      held_gen <= gen_q;
    end
  end

  // BEAT VALUES
  assign beat_pitch = commit ? held_pitch : active_pitch;
  assign beat_round = commit ? held_round : active_round;
  assign beat_coef = commit ? held_coef : active_coef;
  assign beat_gen = gen_now;
  assign restart = commit;

  always_comb begin
    if (commit) begin
      pitch_next = held_pitch;
    end else if (epoch_q) begin
      pitch_next = shadow_pitch;
    end else begin
      pitch_next = active_pitch;
    end
  end

  // EPOCH MARKER
  // The marker stays on the free branch, so every epoch is dumped on time
  // even while the datapath clock is stopped.
  logic [DUMP_STAGE-1:0] epoch_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_line <= '0;
    end else begin
      epoch_line <= {epoch_line[DUMP_STAGE-2:0], epoch_q};
    end
  end

  assign dump = epoch_line[DUMP_STAGE-1];

endmodule
