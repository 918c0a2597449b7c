// Coefficient row read, epoch timing and the broadcast stations to the lanes.
module trk_coef
  import c2c_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        checks_on,   // assertions only
  input  logic                        cancel,
  input  logic                        update_valid,
  input  logic [PITCH_W-1:0]          update_pitch,
  input  logic                        region_valid,
  input  logic [PITCH_W-1:0]          region_pitch,
  input  logic [REGION_W-1:0]         region_id,
  input  logic [RECIPE_W-1:0]         region_recipe,
  output logic                        coef_ce,
  output logic [PHASE_W-1:0]          coef_addr,
  input  logic [COEF_BITS-1:0]        coef_rdata,
  input  logic [GEN_W-1:0]            active_gen,
  input  logic [GEN_W-1:0]            beat_gen,
  input  logic                        par_flip,
  output logic                        commit_valid,
  output logic [PITCH_W-1:0]          commit_pitch,
  output logic                        region_busy,
  output logic [3:0]                  bc_load,
  output logic [3:0]                  bc_epoch,
  output logic [3:0][GEN_W-1:0]       bc_gen,
  output logic [3:0][PITCH_INT_W-1:0] bc_pitch,
  output logic [3:0]                  bc_round,
  output logic [3:0][COEF_BITS-1:0]   bc_coef,
  output logic [3:0]                  bc_par_flip,
  output logic                        copy_load,
  output logic                        copy_epoch,
  output logic                        copy_region,
  output logic [GEN_W-1:0]            copy_gen,
  output logic [PITCH_W-1:0]          copy_pitch,
  output logic [REGION_W-1:0]         copy_id,
  output logic [RECIPE_W-1:0]         copy_recipe
);

  localparam int DESC_W = 1 + PITCH_W + REGION_W + RECIPE_W;
  localparam int LOAD_W = DESC_W + COEF_BITS;
  localparam int NEAR_W = LOAD_W + GEN_W + 1;
  localparam int LANE_W = GEN_W + PITCH_INT_W + 1 + COEF_BITS + 1;
  localparam int COPY_W = 1 + GEN_W + PITCH_W + REGION_W + RECIPE_W;

  // ROW READ
  // The row of the new pitch is read in the cycle after the pitch is
  // known. The descriptor follows the read until the row is registered.
  logic              read_valid;
  logic [DESC_W-1:0] read_desc;
  logic              row_valid;
  logic [DESC_W-1:0] row_desc;

  logic [DESC_W-1:0] next_desc;

  assign coef_ce   = update_valid || region_valid;
  assign coef_addr = region_valid ? region_pitch[15:9] : update_pitch[15:9];
  assign next_desc = region_valid ? {1'b1, region_pitch, region_id, region_recipe}
                                  : {1'b0, update_pitch, region_id, region_recipe};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      row_valid  <= 1'b0;
    end else begin
      read_valid <= coef_ce && !cancel;
      row_valid  <= read_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    read_desc <= next_desc;
    row_desc  <= read_desc;
  end

  // EPOCH TIMER
  logic [5:0] epoch_count;
  logic       epoch_fire;

  assign epoch_fire = (epoch_count == 6'(EPOCH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
    end else begin
      epoch_count <= epoch_count + 1'b1;
    end
  end

  // HOLD FOR THE EPOCH
  // A load never shares a cycle with bc_epoch, so a load that meets the
  // epoch waits one cycle here. A newer load replaces a waiting one.
  logic              hold_valid;
  logic [LOAD_W-1:0] hold_load;
  logic [LOAD_W-1:0] row_load;

  assign row_load = {row_desc, coef_rdata};

  logic              near_load_in;
  logic [LOAD_W-1:0] near_data_in;

  always_comb begin
    near_load_in = 1'b0;
    near_data_in = row_load;
    if (!epoch_fire && !cancel) begin
      if (hold_valid) begin
        near_load_in = 1'b1;
        near_data_in = hold_load;
      end else if (row_valid) begin
        near_load_in = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (cancel) begin
      hold_valid <= 1'b0;
    end else if (epoch_fire) begin
      hold_valid <= hold_valid || row_valid;
    end else begin
      hold_valid <= hold_valid && row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      hold_load <= row_load;
    end
  end

  // FIRST STATION
  logic                  near_load;
  logic                  near_epoch;
  logic [NEAR_W-1:0]     near_data;
  logic                  near_region;
  logic [PITCH_W-1:0]    near_pitch;
  logic [REGION_W-1:0]   near_id;
  logic [RECIPE_W-1:0]   near_recipe;
  logic [COEF_BITS-1:0]  near_coef;
  logic [GEN_W-1:0]      near_gen;
  logic                  near_flip;

  logic [GEN_W-1:0]      near_gen_in;

  assign near_gen_in = near_data_in[LOAD_W-1] ? (beat_gen + 1'b1) : active_gen;

  trk_bcast #(
    .WIDTH (NEAR_W)
  ) u_bcast_near (
    .clk       (clk),
    .rst_n     (rst_n),
    .load_in   (near_load_in),
    .epoch_in  (epoch_fire),
    .data_in   ({near_data_in, near_gen_in, par_flip}),
    .load_out  (near_load),
    .epoch_out (near_epoch),
    .data_out  (near_data)
  );

  assign {near_region, near_pitch, near_id, near_recipe, near_coef, near_gen, near_flip} = near_data;

  assign commit_valid = near_load_in && !near_data_in[LOAD_W-1];
  assign commit_pitch = near_data_in[LOAD_W-2 -: PITCH_W];

  // LANE STATIONS
  // A region load takes its generation as late as possible, from the
  // generation of the beats in this cycle, so a row start that takes an
  // older held load just before it cannot leave it one behind.
  logic [GEN_W-1:0] lane_gen;

  assign lane_gen = near_region ? (beat_gen + 1'b1) : near_gen;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    trk_bcast #(
      .WIDTH (LANE_W)
    ) u_bcast_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .load_in   (near_load),
      .epoch_in  (near_epoch),
      .data_in   ({lane_gen, near_pitch[PITCH_W-1 -: PITCH_INT_W], near_pitch[PITCH_FRAC_W-1], near_coef, near_flip}),
      .load_out  (bc_load[lane]),
      .epoch_out (bc_epoch[lane]),
      .data_out  ({bc_gen[lane], bc_pitch[lane], bc_round[lane], bc_coef[lane], bc_par_flip[lane]})
    );
  end

  trk_bcast #(
    .WIDTH (COPY_W)
  ) u_bcast_copy (
    .clk       (clk),
    .rst_n     (rst_n),
    .load_in   (near_load),
    .epoch_in  (near_epoch),
    .data_in   ({near_region, lane_gen, near_pitch, near_id, near_recipe}),
    .load_out  (copy_load),
    .epoch_out (copy_epoch),
    .data_out  ({copy_region, copy_gen, copy_pitch, copy_id, copy_recipe})
  );

  // REGION LOADS IN FLIGHT
  assign region_busy = (read_valid && read_desc[DESC_W-1])
                    || (row_valid && row_desc[DESC_W-1])
                    || (hold_valid && hold_load[LOAD_W-1])
                    || (near_load && near_region)
                    || (copy_load && copy_region);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(update_valid && region_valid))
        else $error("update and region load read the table together");
    end
  end

endmodule
