// Copy of the lanes' shadow, held and active values, as the tracker sees them.
module trk_active
  import c2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                checks_on,   // assertions only, low until the reset port has been seen
  input  logic                bc_load,
  input  logic                bc_epoch,
  input  logic                bc_region,
  input  logic [GEN_W-1:0]    bc_gen,
  input  logic [PITCH_W-1:0]  bc_pitch,
  input  logic [REGION_W-1:0] bc_id,
  input  logic [RECIPE_W-1:0] bc_recipe,
  input  logic                beat_sol,
  output logic [GEN_W-1:0]    beat_gen,
  output logic [GEN_W-1:0]    active_gen,
  output logic [REGION_W-1:0] active_id,
  output logic [RECIPE_W-1:0] active_recipe,
  output logic [PITCH_W-1:0]  measured_pitch,
  output logic [GEN_W-1:0]    measured_gen,
  output logic                switched,
  output logic [PITCH_W-1:0]  switch_pitch,
  output logic [REGION_W-1:0] switch_id,
  output logic                took_load,
  output logic                pending,
  output logic                late_valid,
  output logic [REGION_W-1:0] late_id,
  output logic                status_valid,
  output logic [REGION_W-1:0] status_region,
  output logic [PITCH_W-1:0]  status_pitch
);

  localparam logic [PITCH_W-1:0] RESET_PITCH = PITCH_W'(P_RESET << PITCH_FRAC_W);
  localparam logic [RECIPE_W-1:0] RESET_RECIPE = {10'd0, 5'd0, 3'd0, 12'(P_MAX), 12'(P_MIN)};

  // PORT COPY
  // The lanes register the broadcast bus and the pixel flags at their
  // ports and act one cycle later. This copy keeps the same timing.
  logic                in_load;
  logic                in_epoch;
  logic                in_region;
  logic [GEN_W-1:0]    in_gen;
  logic [PITCH_W-1:0]  in_pitch;
  logic [REGION_W-1:0] in_id;
  logic [RECIPE_W-1:0] in_recipe;
  logic                in_sol;
  logic                epoch_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_load    <= 1'b0;
      in_epoch   <= 1'b0;
      in_region  <= 1'b0;
      in_sol     <= 1'b0;
      epoch_seen <= 1'b0;
    end else begin
      in_load    <= bc_load;
      in_epoch   <= bc_epoch;
      in_region  <= bc_region;
      in_sol     <= beat_sol;
      epoch_seen <= in_epoch;
    end
  end

  always_ff @(posedge clk) begin
    in_gen    <= bc_gen;
    in_pitch  <= bc_pitch;
    in_id     <= bc_id;
    in_recipe <= bc_recipe;
  end

  // LOAD RULES
  logic [PITCH_W-1:0]  act_pitch;
  logic [PITCH_W-1:0]  shadow_pitch;
  logic                held_valid;
  logic [PITCH_W-1:0]  held_pitch;
  logic [REGION_W-1:0] held_id;
  logic [GEN_W-1:0]    held_gen;
  logic [RECIPE_W-1:0] held_recipe;

  logic                switch_now;
  logic                is_stale;
  logic                is_update;
  logic                is_region;
  logic [PITCH_W-1:0]  cur_pitch;
  logic [REGION_W-1:0] cur_id;
  logic [GEN_W-1:0]    cur_gen;
  logic                held_valid_next;
  logic [GEN_W-1:0]    held_gen_next;
  logic [GEN_W-1:0]    act_gen_next;

  // A held region load is taken by a row start presented at least one
  // cycle after the load. A load is judged against the generation of the
  // beats presented with it, which already includes such a row start. A
  // load of the held generation in the cycle of that row start is a region
  // load that the lanes ignore, as they do.
  assign switch_now = in_sol && held_valid;

  assign cur_pitch = switch_now ? held_pitch : act_pitch;
  assign cur_id    = switch_now ? held_id : active_id;
  assign cur_gen   = switch_now ? held_gen : active_gen;

  assign is_stale  = in_load && switch_now && (in_gen == held_gen);
  assign is_update = in_load && (in_gen == cur_gen) && !switch_now;
  assign is_region = in_load && (in_gen == cur_gen + 1'b1);

  assign held_valid_next = is_region || (held_valid && !switch_now);
  assign held_gen_next   = is_region ? in_gen : held_gen;
  assign act_gen_next    = cur_gen;
  assign beat_gen        = (beat_sol && held_valid_next) ? held_gen_next : act_gen_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_pitch      <= RESET_PITCH;
      active_id      <= '0;
      active_gen     <= '0;
      active_recipe  <= RESET_RECIPE;
      shadow_pitch   <= RESET_PITCH;
      held_valid     <= 1'b0;
      measured_pitch <= RESET_PITCH;
      measured_gen   <= '0;
    end else begin
      if (switch_now) begin
        act_pitch     <= held_pitch;
        active_id     <= held_id;
        active_gen    <= held_gen;
        active_recipe <= held_recipe;
      end else if (in_epoch) begin
        act_pitch <= shadow_pitch;
      end

      if (is_update) begin
        shadow_pitch <= in_pitch;
      end else if (switch_now) begin
        shadow_pitch <= held_pitch;
      end

      held_valid <= held_valid_next;

      if (in_epoch) begin
        measured_pitch <= cur_pitch;
        measured_gen   <= cur_gen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_region) begin
      held_pitch  <= in_pitch;
      held_id     <= in_id;
      held_gen    <= in_gen;
      held_recipe <= in_recipe;
    end
  end

  assign switched     = switch_now;
  assign switch_pitch = held_pitch;
  assign switch_id    = held_id;
  assign took_load    = is_region;
  assign pending      = (in_load && in_region) || held_valid;

  // A region load presented in the very cycle of a row start that takes
  // an older held load is ignored by the lanes. Its select is started
  // again, so it takes effect at the next row start.
  assign late_valid = in_region && is_stale;
  assign late_id    = in_id;

  // STATUS OUTPUT
  // A pulse two cycles after each epoch boundary and each row start that
  // took a region load, with the values active from then on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid  <= 1'b0;
      status_region <= '0;
      status_pitch  <= RESET_PITCH;
    end else begin
      status_valid  <= switch_now || epoch_seen;
      status_region <= cur_id;
      status_pitch  <= cur_pitch;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && in_load) begin
      assert (in_region ? (is_region || is_stale) : is_update)
        else $error("broadcast load with an unexpected generation");
      assert (!(is_stale && !in_region))
        else $error("update presented at a region switch");
    end
  end

endmodule
