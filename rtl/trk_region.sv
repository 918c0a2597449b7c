// Region select sequence, tracked pitch and the tracker's copy of the lanes' active values.
module trk_region
  import c2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                checks_on,   // assertions only, low until the reset port has been seen
  input  logic                select_valid,
  input  logic [REGION_W-1:0] select_id,
  input  logic                ring_pitch_write,
  input  logic [REGION_W-1:0] ring_pitch_id,
  input  logic                commit_valid,
  input  logic [PITCH_W-1:0]  commit_pitch,
  input  logic                region_busy,
  output logic                recipe_ce,
  output logic [7:0]          recipe_addr,
  input  logic [RECIPE_W-1:0] recipe_rdata,
  output logic                pitch_ce,
  output logic                pitch_we,
  output logic [7:0]          pitch_addr,
  output logic [WORD_W-1:0]   pitch_wdata,
  input  logic [PITCH_W-1:0]  pitch_rdata,
  output logic                cancel,
  output logic                load_valid,
  output logic [PITCH_W-1:0]  load_pitch,
  output logic [REGION_W-1:0] load_id,
  output logic [RECIPE_W-1:0] load_recipe,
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
  output logic                waiting,
  output logic [PITCH_W-1:0]  tracked_pitch,
  output logic                status_valid,
  output logic [REGION_W-1:0] status_region,
  output logic [PITCH_W-1:0]  status_pitch
);

  localparam logic [PITCH_W-1:0] RESET_PITCH = PITCH_W'(P_RESET << PITCH_FRAC_W);
  localparam logic [PITCH_INT_W-1:0] LOWEST = PITCH_INT_W'(P_MIN);
  localparam logic [PITCH_INT_W-1:0] HIGHEST = PITCH_INT_W'(P_MAX);

  // ACTIVE VALUES
  logic                switched;
  logic [PITCH_W-1:0]  switch_pitch;
  logic [REGION_W-1:0] switch_id;
  logic                took_load;
  logic                pending;
  logic                late_valid;
  logic [REGION_W-1:0] late_id;

  trk_active u_active (
    .clk            (clk),
    .rst_n          (rst_n),
    .checks_on      (checks_on),
    .bc_load        (bc_load),
    .bc_epoch       (bc_epoch),
    .bc_region      (bc_region),
    .bc_gen         (bc_gen),
    .bc_pitch       (bc_pitch),
    .bc_id          (bc_id),
    .bc_recipe      (bc_recipe),
    .beat_sol       (beat_sol),
    .beat_gen       (beat_gen),
    .active_gen     (active_gen),
    .active_id      (active_id),
    .active_recipe  (active_recipe),
    .measured_pitch (measured_pitch),
    .measured_gen   (measured_gen),
    .switched       (switched),
    .switch_pitch   (switch_pitch),
    .switch_id      (switch_id),
    .took_load      (took_load),
    .pending        (pending),
    .late_valid     (late_valid),
    .late_id        (late_id),
    .status_valid   (status_valid),
    .status_region  (status_region),
    .status_pitch   (status_pitch)
  );

  // TRACKED PITCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked_pitch <= RESET_PITCH;
    end else if (switched) begin
      tracked_pitch <= switch_pitch;
    end else if (commit_valid) begin
      tracked_pitch <= commit_pitch;
    end
  end

  // SELECT
  // A ring write to the active region's saved pitch acts as a select of
  // that region without the write back, and so does a region load that
  // the lanes ignored at a row start. A port select in the same cycle wins,
  // and while another select waits the write is only stored.
  logic                start_valid;
  logic [REGION_W-1:0] start_id;
  logic                start_write_back;

  logic                read_valid;
  logic [REGION_W-1:0] read_id;
  logic                recipe_valid;
  logic [REGION_W-1:0] recipe_id;
  logic                clamp_valid;
  logic [REGION_W-1:0] clamp_id;
  logic [RECIPE_W-1:0] clamp_recipe;

  logic reselect;
  logic resend;

  assign reselect = ring_pitch_write && (ring_pitch_id == active_id) && !waiting;

  // Loads reach the lanes in the order of their selects, so any select in
  // flight when the ignored load arrives is newer, and the re-send yields.
  assign resend = late_valid && !(start_valid || read_valid || recipe_valid || clamp_valid
                                  || load_valid || region_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= select_valid || resend || reselect;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      start_id <= select_id;
    end else if (resend) begin
      start_id <= late_id;
    end else begin
      start_id <= active_id;
    end
    start_write_back <= select_valid;
  end

  // SAVED PITCHES WRITTEN BY THE RING
  // A select writes the tracked pitch back only over a saved pitch that the
  // tracker has read since the ring last wrote it, so that no ring write is
  // undone by a pitch held from before it. Each region load carries a flag,
  // set when the ring writes its region's saved pitch after the load read
  // it, from the read to the lanes' held set and on to the active values.
  // The ring writes a saved pitch only in a cycle that the tracker leaves
  // free, so the two never meet. A load leaves the stations at most two
  // cycles after a newer select starts, which is before that select's load
  // is sent, so one sent load is in flight at a time.
  logic                pitch_read;
  logic                clamp_newer;
  logic                load_newer;
  logic                sent_newer;
  logic [REGION_W-1:0] sent_id;
  logic                held_newer;
  logic                saved_newer;

  assign pitch_read = read_valid && !start_valid;

  function automatic logic written(input logic [REGION_W-1:0] id);
    return ring_pitch_write && (ring_pitch_id == id);
  endfunction

  always_ff @(posedge clk) begin
    clamp_newer <= written(recipe_id);
    load_newer  <= clamp_newer || written(clamp_id);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_newer  <= 1'b0;
      held_newer  <= 1'b0;
      saved_newer <= 1'b0;
    end else begin
      if (load_valid) begin
        sent_newer <= load_newer || written(load_id);
      end else if (written(sent_id)) begin
        sent_newer <= 1'b1;
      end

      if (took_load) begin
        held_newer <= sent_newer || written(sent_id);
      end else if (written(switch_id)) begin
        held_newer <= 1'b1;
      end

      if (switched) begin
        saved_newer <= held_newer || written(switch_id);
      end else if (written(active_id)) begin
        saved_newer <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      sent_id <= load_id;
    end
  end

  // WRITE BACK
  // In the cycle of a row start that takes a region load, the region and
  // pitch written back are the ones loaded there.
  logic                write_back;
  logic [REGION_W-1:0] back_id;
  logic [PITCH_W-1:0]  back_pitch;

  assign write_back = start_valid && start_write_back && !(switched ? held_newer : saved_newer);
  assign back_id    = switched ? switch_id : active_id;
  assign back_pitch = switched ? switch_pitch : tracked_pitch;

  // MEMORY ACCESS
  // The write back comes before the pitch read, so a select of the active
  // region reads the pitch it just wrote.
  assign cancel      = start_valid;
  assign recipe_ce   = start_valid;
  assign recipe_addr = start_id;
  assign pitch_ce    = write_back || pitch_read;
  assign pitch_we    = start_valid;
  assign pitch_addr  = start_valid ? back_id : read_id;
  assign pitch_wdata = {{(WORD_W - PITCH_W){1'b0}}, back_pitch};

  // RECIPE LIMITS
  logic [PITCH_INT_W-1:0] lowest_raw;
  logic [PITCH_INT_W-1:0] highest_raw;
  logic [PITCH_INT_W-1:0] highest_limited;
  logic [PITCH_INT_W-1:0] lowest_limited;

  assign lowest_raw      = recipe_rdata[11:0];
  assign highest_raw     = recipe_rdata[23:12];
  assign highest_limited = (highest_raw > HIGHEST) ? HIGHEST : ((highest_raw < LOWEST) ? LOWEST : highest_raw);
  assign lowest_limited  = (lowest_raw < LOWEST) ? LOWEST : ((lowest_raw > highest_limited) ? highest_limited : lowest_raw);

  // PITCH CLAMP
  logic [PITCH_W-1:0] lowest_pitch;
  logic [PITCH_W-1:0] highest_pitch;

  assign lowest_pitch  = {clamp_recipe[11:0], 16'd0};
  assign highest_pitch = {clamp_recipe[23:12], 16'd0};

  // STAGES
  // A newer select drops every older one that has not reached the
  // broadcast stations.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      recipe_valid <= 1'b0;
      clamp_valid  <= 1'b0;
      load_valid   <= 1'b0;
    end else begin
      read_valid   <= start_valid;
      recipe_valid <= read_valid && !start_valid;
      clamp_valid  <= recipe_valid && !start_valid;
      load_valid   <= clamp_valid && !start_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_id      <= start_id;
    recipe_id    <= read_id;
    clamp_id     <= recipe_id;
    clamp_recipe <= {recipe_rdata[41:24], highest_limited, lowest_limited};
    load_id      <= clamp_id;
    load_recipe  <= clamp_recipe;
    if (pitch_rdata < lowest_pitch) begin
      load_pitch <= lowest_pitch;
    end else if (pitch_rdata > highest_pitch) begin
      load_pitch <= highest_pitch;
    end else begin
      load_pitch <= pitch_rdata;
    end
  end

  // WAITING
  assign waiting = start_valid || read_valid || recipe_valid || clamp_valid || load_valid || region_busy || pending;

  // LEAD CHECK
  // A region load must reach the lanes at least one cycle before a row
  // start LEAD cycles after its select. The select was at the port one
  // cycle before the sequence starts.
  logic [4:0] since_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= '1;
    end else if (start_valid) begin
      since_start <= '0;
    end else if (since_start != '1) begin
      since_start <= since_start + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on && bc_load && bc_region) begin
      assert (since_start + 5'd2 <= 5'(LEAD - 1))
        else $error("region load reached the lanes too late for its row start");
    end
  end

endmodule
