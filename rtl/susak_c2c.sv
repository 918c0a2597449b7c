// Top level of Susak-C2C with four lanes, the pitch tracker and the register ring.
module susak_c2c
  import c2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pix0_valid,
  input  logic        pix0_sol,
  input  logic        pix0_eol,
  input  logic [23:0] pix0_data,
  input  logic        pix1_valid,
  input  logic        pix1_sol,
  input  logic        pix1_eol,
  input  logic [23:0] pix1_data,
  input  logic        pix2_valid,
  input  logic        pix2_sol,
  input  logic        pix2_eol,
  input  logic [23:0] pix2_data,
  input  logic        pix3_valid,
  input  logic        pix3_sol,
  input  logic        pix3_eol,
  input  logic [23:0] pix3_data,
  input  logic        pix_rgn_valid,
  input  logic [7:0]  pix_rgn_id,
  output logic        res0_valid,
  output logic        res0_sol,
  output logic        res0_eol,
  output logic        res0_perr,
  output logic [1:0]  res0_prev_ok,
  output logic [1:0]  res0_next_ok,
  output logic [71:0] res0_data,
  output logic        res1_valid,
  output logic        res1_sol,
  output logic        res1_eol,
  output logic        res1_perr,
  output logic [1:0]  res1_prev_ok,
  output logic [1:0]  res1_next_ok,
  output logic [71:0] res1_data,
  output logic        res2_valid,
  output logic        res2_sol,
  output logic        res2_eol,
  output logic        res2_perr,
  output logic [1:0]  res2_prev_ok,
  output logic [1:0]  res2_next_ok,
  output logic [71:0] res2_data,
  output logic        res3_valid,
  output logic        res3_sol,
  output logic        res3_eol,
  output logic        res3_perr,
  output logic [1:0]  res3_prev_ok,
  output logic [1:0]  res3_next_ok,
  output logic [71:0] res3_data,
  output logic        res_trk_valid,
  output logic [7:0]  res_trk_region,
  output logic [27:0] res_trk_pitch,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] scan_in,            // chains 16 to 18 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0] scan_out
);

  // RESETS
  // Every lane and tracker unit gets its own copy of the core reset at
  // the same depth, so they all leave reset in the same cycle.
  logic [7:0] core_rst_n;
  logic [2:0] ring_rst_int_n;
  logic [0:0] ring_rst_seen_n;
  logic [0:0] core_rst_seen_n;

  // The assertions wait for the reset port as well as the synchronized
  // reset, since the registers hold any value before the reset has passed
  // the synchronizer.
  logic checks_on;

  assign checks_on = rst_n && core_rst_n[4];

  rst_sync #(
    .COPIES (8)
  ) u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  rst_sync #(
    .COPIES (3)
  ) u_rst_sync_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_int_n)
  );

  rst_sync #(
    .COPIES (1)
  ) u_rst_sync_ring_in_core (
    .clk       (clk),
    .rst_in_n  (ring_rst_int_n[2]),
    .rst_out_n (ring_rst_seen_n)
  );

  rst_sync #(
    .COPIES (1)
  ) u_rst_sync_core_in_ring (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n[7]),
    .rst_out_n (core_rst_seen_n)
  );

  // LANE BUSES
  logic [3:0]                  bc_load;
  logic [3:0]                  bc_epoch;
  logic [3:0][GEN_W-1:0]       bc_gen;
  logic [3:0][PITCH_INT_W-1:0] bc_pitch;
  logic [3:0]                  bc_round;
  logic [3:0][COEF_BITS-1:0]   bc_coef;
  logic [3:0]                  bc_par_flip;

  logic [3:0]                  sum_valid;
  logic [3:0][GEN_W-1:0]       sum_gen;
  logic [3:0][SUM_W-1:0]       sum_lo;
  logic [3:0][SUM_W-1:0]       sum_mid;
  logic [3:0][SUM_W-1:0]       sum_hi;
  logic [3:0][COUNT_W-1:0]     sum_count;
  logic [3:0]                  sum_perr;

  // LANES
  // Pixel and result ports connect straight to the lanes, whose port
  // registers are the first and last flops on these paths.
  c2c_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .pix_valid   (pix0_valid),
    .pix_sol     (pix0_sol),
    .pix_eol     (pix0_eol),
    .pix_data    (pix0_data),
    .res_valid   (res0_valid),
    .res_sol     (res0_sol),
    .res_eol     (res0_eol),
    .res_perr    (res0_perr),
    .res_prev_ok (res0_prev_ok),
    .res_next_ok (res0_next_ok),
    .res_data    (res0_data),
    .bc_load     (bc_load[0]),
    .bc_epoch    (bc_epoch[0]),
    .bc_gen      (bc_gen[0]),
    .bc_pitch    (bc_pitch[0]),
    .bc_round    (bc_round[0]),
    .bc_coef     (bc_coef[0]),
    .bc_par_flip (bc_par_flip[0]),
    .sum_valid   (sum_valid[0]),
    .sum_gen     (sum_gen[0]),
    .sum_lo      (sum_lo[0]),
    .sum_mid     (sum_mid[0]),
    .sum_hi      (sum_hi[0]),
    .sum_count   (sum_count[0]),
    .sum_perr    (sum_perr[0])
  );

  c2c_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .pix_valid   (pix1_valid),
    .pix_sol     (pix1_sol),
    .pix_eol     (pix1_eol),
    .pix_data    (pix1_data),
    .res_valid   (res1_valid),
    .res_sol     (res1_sol),
    .res_eol     (res1_eol),
    .res_perr    (res1_perr),
    .res_prev_ok (res1_prev_ok),
    .res_next_ok (res1_next_ok),
    .res_data    (res1_data),
    .bc_load     (bc_load[1]),
    .bc_epoch    (bc_epoch[1]),
    .bc_gen      (bc_gen[1]),
    .bc_pitch    (bc_pitch[1]),
    .bc_round    (bc_round[1]),
    .bc_coef     (bc_coef[1]),
    .bc_par_flip (bc_par_flip[1]),
    .sum_valid   (sum_valid[1]),
    .sum_gen     (sum_gen[1]),
    .sum_lo      (sum_lo[1]),
    .sum_mid     (sum_mid[1]),
    .sum_hi      (sum_hi[1]),
    .sum_count   (sum_count[1]),
    .sum_perr    (sum_perr[1])
  );

  c2c_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .pix_valid   (pix2_valid),
    .pix_sol     (pix2_sol),
    .pix_eol     (pix2_eol),
    .pix_data    (pix2_data),
    .res_valid   (res2_valid),
    .res_sol     (res2_sol),
    .res_eol     (res2_eol),
    .res_perr    (res2_perr),
    .res_prev_ok (res2_prev_ok),
    .res_next_ok (res2_next_ok),
    .res_data    (res2_data),
    .bc_load     (bc_load[2]),
    .bc_epoch    (bc_epoch[2]),
    .bc_gen      (bc_gen[2]),
    .bc_pitch    (bc_pitch[2]),
    .bc_round    (bc_round[2]),
    .bc_coef     (bc_coef[2]),
    .bc_par_flip (bc_par_flip[2]),
    .sum_valid   (sum_valid[2]),
    .sum_gen     (sum_gen[2]),
    .sum_lo      (sum_lo[2]),
    .sum_mid     (sum_mid[2]),
    .sum_hi      (sum_hi[2]),
    .sum_count   (sum_count[2]),
    .sum_perr    (sum_perr[2])
  );

  c2c_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .pix_valid   (pix3_valid),
    .pix_sol     (pix3_sol),
    .pix_eol     (pix3_eol),
    .pix_data    (pix3_data),
    .res_valid   (res3_valid),
    .res_sol     (res3_sol),
    .res_eol     (res3_eol),
    .res_perr    (res3_perr),
    .res_prev_ok (res3_prev_ok),
    .res_next_ok (res3_next_ok),
    .res_data    (res3_data),
    .bc_load     (bc_load[3]),
    .bc_epoch    (bc_epoch[3]),
    .bc_gen      (bc_gen[3]),
    .bc_pitch    (bc_pitch[3]),
    .bc_round    (bc_round[3]),
    .bc_coef     (bc_coef[3]),
    .bc_par_flip (bc_par_flip[3]),
    .sum_valid   (sum_valid[3]),
    .sum_gen     (sum_gen[3]),
    .sum_lo      (sum_lo[3]),
    .sum_mid     (sum_mid[3]),
    .sum_hi      (sum_hi[3]),
    .sum_count   (sum_count[3]),
    .sum_perr    (sum_perr[3])
  );
  // TRACKER SIGNALS
  logic                cancel;
  logic                waiting;
  logic                track_en;
  logic                par_flip;
  logic                perr_use;
  logic                sticky_clear;
  logic                sticky_perr;
  logic                sticky_old_gen;
  logic                accepted;
  logic [31:0]         tstat;

  logic                total_valid;
  logic [TSUM_W-1:0]   total_lo;
  logic [TSUM_W-1:0]   total_mid;
  logic [TSUM_W-1:0]   total_hi;
  logic [TCOUNT_W-1:0] total_count;

  logic                update_valid;
  logic [PITCH_W-1:0]  update_pitch;

  logic                region_valid;
  logic [PITCH_W-1:0]  region_pitch;
  logic [REGION_W-1:0] region_id;
  logic [RECIPE_W-1:0] region_recipe;
  logic                region_busy;

  logic                commit_valid;
  logic [PITCH_W-1:0]  commit_pitch;

  logic                copy_load;
  logic                copy_epoch;
  logic                copy_region;
  logic [GEN_W-1:0]    copy_gen;
  logic [PITCH_W-1:0]  copy_pitch;
  logic [REGION_W-1:0] copy_id;
  logic [RECIPE_W-1:0] copy_recipe;

  logic [GEN_W-1:0]    beat_gen;
  logic [GEN_W-1:0]    active_gen;
  logic [REGION_W-1:0] active_id;
  logic [RECIPE_W-1:0] active_recipe;
  logic [PITCH_W-1:0]  measured_pitch;
  logic [GEN_W-1:0]    measured_gen;
  logic [PITCH_W-1:0]  tracked_pitch;

  // MEMORY SIGNALS
  logic              recipe_track_ce;
  logic [7:0]        recipe_track_addr;
  logic              pitch_track_ce;
  logic              pitch_track_we;
  logic [7:0]        pitch_track_addr;
  logic [WORD_W-1:0] pitch_track_wdata;
  logic              coef_track_ce;
  logic [6:0]        coef_track_addr;

  logic              ring_mem_we;
  logic [7:0]        ring_mem_addr;
  logic [63:0]       ring_mem_wdata;
  logic              recipe_ring_req;
  logic              recipe_ring_grant;
  logic              pitch_ring_req;
  logic              pitch_ring_grant;
  logic              coef_ring_req;
  logic              coef_ring_grant;

  logic              recipe_ce;
  logic              recipe_we;
  logic [7:0]        recipe_addr;
  logic [63:0]       recipe_wdata;
  logic [63:0]       recipe_rdata;
  logic [63:0]       recipe_word;
  logic              pitch_ce;
  logic              pitch_we;
  logic [7:0]        pitch_addr;
  logic [63:0]       pitch_wdata;
  logic [63:0]       pitch_rdata;
  logic [63:0]       pitch_word;
  logic              coef_ce;
  logic              coef_we;
  logic [6:0]        coef_addr;
  logic [63:0]       coef_wdata;
  logic [63:0]       coef_rdata;
  logic [63:0]       coef_word;

  logic                ring_pitch_write;
  logic [REGION_W-1:0] ring_pitch_id;

  // SUMS
  trk_sum u_trk_sum (
    .clk            (clk),
    .rst_n          (core_rst_n[4]),
    .checks_on      (checks_on),
    .sum_valid      (sum_valid),
    .sum_gen        (sum_gen),
    .sum_lo         (sum_lo),
    .sum_mid        (sum_mid),
    .sum_hi         (sum_hi),
    .sum_count      (sum_count),
    .sum_perr       (sum_perr),
    .track_en       (track_en),
    .perr_use       (perr_use),
    .waiting        (waiting),
    .cancel         (cancel),
    .active_gen     (active_gen),
    .measured_gen   (measured_gen),
    .sticky_clear   (sticky_clear),
    .total_valid    (total_valid),
    .total_lo       (total_lo),
    .total_mid      (total_mid),
    .total_hi       (total_hi),
    .total_count    (total_count),
    .sticky_perr    (sticky_perr),
    .sticky_old_gen (sticky_old_gen),
    .accepted       (accepted)
  );

  // NEWTON STEP
  trk_newton u_trk_newton (
    .clk            (clk),
    .rst_n          (core_rst_n[4]),
    .cancel         (cancel),
    .sum_valid      (total_valid),
    .sum_lo         (total_lo),
    .sum_mid        (total_mid),
    .sum_hi         (total_hi),
    .sum_count      (total_count),
    .measured_pitch (measured_pitch),
    .recipe         (active_recipe),
    .new_valid      (update_valid),
    .new_pitch      (update_pitch)
  );

  // COEFFICIENTS AND BROADCAST
  trk_coef u_trk_coef (
    .clk           (clk),
    .rst_n         (core_rst_n[5]),
    .checks_on     (checks_on),
    .cancel        (cancel),
    .update_valid  (update_valid),
    .update_pitch  (update_pitch),
    .region_valid  (region_valid),
    .region_pitch  (region_pitch),
    .region_id     (region_id),
    .region_recipe (region_recipe),
    .coef_ce       (coef_track_ce),
    .coef_addr     (coef_track_addr),
    .coef_rdata    (coef_word[COEF_BITS-1:0]),
    .active_gen    (active_gen),
    .beat_gen      (beat_gen),
    .par_flip      (par_flip),
    .commit_valid  (commit_valid),
    .commit_pitch  (commit_pitch),
    .region_busy   (region_busy),
    .bc_load       (bc_load),
    .bc_epoch      (bc_epoch),
    .bc_gen        (bc_gen),
    .bc_pitch      (bc_pitch),
    .bc_round      (bc_round),
    .bc_coef       (bc_coef),
    .bc_par_flip   (bc_par_flip),
    .copy_load     (copy_load),
    .copy_epoch    (copy_epoch),
    .copy_region   (copy_region),
    .copy_gen      (copy_gen),
    .copy_pitch    (copy_pitch),
    .copy_id       (copy_id),
    .copy_recipe   (copy_recipe)
  );

  // STATISTICS
  // On the tracker's reset copy, counting from the registers of the adder
  // tree and the copy station.
  trk_stat u_trk_stat (
    .clk         (clk),
    .rst_n       (core_rst_n[4]),
    .accepted    (accepted),
    .copy_load   (copy_load),
    .copy_region (copy_region),
    .tstat       (tstat)
  );

  // REGIONS
  // The lanes start their rows together, so lane 1's flags at the port
  // stand for all four.
  trk_region u_trk_region (
    .clk              (clk),
    .rst_n            (core_rst_n[6]),
    .checks_on        (checks_on),
    .select_valid     (pix_rgn_valid),
    .select_id        (pix_rgn_id),
    .ring_pitch_write (ring_pitch_write),
    .ring_pitch_id    (ring_pitch_id),
    .commit_valid     (commit_valid),
    .commit_pitch     (commit_pitch),
    .region_busy      (region_busy),
    .recipe_ce        (recipe_track_ce),
    .recipe_addr      (recipe_track_addr),
    .recipe_rdata     (recipe_word[RECIPE_W-1:0]),
    .pitch_ce         (pitch_track_ce),
    .pitch_we         (pitch_track_we),
    .pitch_addr       (pitch_track_addr),
    .pitch_wdata      (pitch_track_wdata),
    .pitch_rdata      (pitch_word[PITCH_W-1:0]),
    .cancel           (cancel),
    .load_valid       (region_valid),
    .load_pitch       (region_pitch),
    .load_id          (region_id),
    .load_recipe      (region_recipe),
    .bc_load          (copy_load),
    .bc_epoch         (copy_epoch),
    .bc_region        (copy_region),
    .bc_gen           (copy_gen),
    .bc_pitch         (copy_pitch),
    .bc_id            (copy_id),
    .bc_recipe        (copy_recipe),
    .beat_sol         (pix1_valid && pix1_sol),
    .beat_gen         (beat_gen),
    .active_gen       (active_gen),
    .active_id        (active_id),
    .active_recipe    (active_recipe),
    .measured_pitch   (measured_pitch),
    .measured_gen     (measured_gen),
    .waiting          (waiting),
    .tracked_pitch    (tracked_pitch),
    .status_valid     (res_trk_valid),
    .status_region    (res_trk_region),
    .status_pitch     (res_trk_pitch)
  );

  // MEMORIES
  trk_memport #(
    .ADDR_W (8)
  ) u_recipe_port (
    .clk         (clk),
    .track_ce    (recipe_track_ce),
    .track_we    (1'b0),
    .track_addr  (recipe_track_addr),
    .track_wdata (64'd0),
    .ring_req    (recipe_ring_req),
    .ring_we     (ring_mem_we),
    .ring_addr   (ring_mem_addr),
    .ring_wdata  (ring_mem_wdata),
    .ring_grant  (recipe_ring_grant),
    .mem_ce      (recipe_ce),
    .mem_we      (recipe_we),
    .mem_addr    (recipe_addr),
    .mem_wdata   (recipe_wdata),
    .mem_rdata   (recipe_rdata),
    .rdata       (recipe_word)
  );

  c2c_sram_256x64 u_recipe_mem (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (recipe_ce),
    .we    (recipe_we),
    .addr  (recipe_addr),
    .wdata (recipe_wdata),
    .rdata (recipe_rdata)
  );

  trk_memport #(
    .ADDR_W (8)
  ) u_pitch_port (
    .clk         (clk),
    .track_ce    (pitch_track_ce),
    .track_we    (pitch_track_we),
    .track_addr  (pitch_track_addr),
    .track_wdata (pitch_track_wdata),
    .ring_req    (pitch_ring_req),
    .ring_we     (ring_mem_we),
    .ring_addr   (ring_mem_addr),
    .ring_wdata  (ring_mem_wdata),
    .ring_grant  (pitch_ring_grant),
    .mem_ce      (pitch_ce),
    .mem_we      (pitch_we),
    .mem_addr    (pitch_addr),
    .mem_wdata   (pitch_wdata),
    .mem_rdata   (pitch_rdata),
    .rdata       (pitch_word)
  );

  c2c_sram_256x64 u_pitch_mem (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (pitch_ce),
    .we    (pitch_we),
    .addr  (pitch_addr),
    .wdata (pitch_wdata),
    .rdata (pitch_rdata)
  );

  trk_memport #(
    .ADDR_W (7)
  ) u_coef_port (
    .clk         (clk),
    .track_ce    (coef_track_ce),
    .track_we    (1'b0),
    .track_addr  (coef_track_addr),
    .track_wdata (64'd0),
    .ring_req    (coef_ring_req),
    .ring_we     (ring_mem_we),
    .ring_addr   (ring_mem_addr[6:0]),
    .ring_wdata  (ring_mem_wdata),
    .ring_grant  (coef_ring_grant),
    .mem_ce      (coef_ce),
    .mem_we      (coef_we),
    .mem_addr    (coef_addr),
    .mem_wdata   (coef_wdata),
    .mem_rdata   (coef_rdata),
    .rdata       (coef_word)
  );

  c2c_sram_128x64 u_coef_mem (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (coef_ce),
    .we    (coef_we),
    .addr  (coef_addr),
    .wdata (coef_wdata),
    .rdata (coef_rdata)
  );

  // REGISTER RING
  logic        req_start;
  logic        req_write;
  logic [15:0] req_addr;
  logic [63:0] req_wdata;
  logic        resp_valid;
  logic [1:0]  resp_status;
  logic [63:0] resp_data;

  ring_station u_ring_station (
    .ring_clk    (ring_clk),
    .rst_n       (ring_rst_int_n[0]),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .req_start   (req_start),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .resp_valid  (resp_valid),
    .resp_status (resp_status),
    .resp_data   (resp_data)
  );

  ring_bridge u_ring_bridge (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_int_n[1]),
    .core_rst_seen_n  (core_rst_seen_n[0]),
    .req_start        (req_start),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .resp_valid       (resp_valid),
    .resp_status      (resp_status),
    .resp_data        (resp_data),
    .clk              (clk),
    .rst_n            (core_rst_n[7]),
    .ring_rst_seen_n  (ring_rst_seen_n[0]),
    .mem_we           (ring_mem_we),
    .mem_addr         (ring_mem_addr),
    .mem_wdata        (ring_mem_wdata),
    .recipe_req       (recipe_ring_req),
    .recipe_grant     (recipe_ring_grant),
    .recipe_rdata     (recipe_word),
    .pitch_req        (pitch_ring_req),
    .pitch_grant      (pitch_ring_grant),
    .pitch_rdata      (pitch_word),
    .coef_req         (coef_ring_req),
    .coef_grant       (coef_ring_grant),
    .coef_rdata       (coef_word),
    .ring_pitch_write (ring_pitch_write),
    .ring_pitch_id    (ring_pitch_id),
    .track_en         (track_en),
    .par_flip         (par_flip),
    .perr_use         (perr_use),
    .sticky_clear     (sticky_clear),
    .active_id        (active_id),
    .waiting          (waiting),
    .sticky_perr      (sticky_perr),
    .sticky_old_gen   (sticky_old_gen),
    .tracked_pitch    (tracked_pitch),
    .active_gen       (active_gen),
    .tstat            (tstat)
  );

  // SCAN
  assign scan_out[18:16] = 3'b000;

  // LOOP LATENCY CHECK
  // Cycles from the latest dump at the lane ports to an update registered
  // in the lanes, at most LOOP_LIMIT.
  logic [5:0] since_dump;

  always_ff @(posedge clk) begin
    if (!core_rst_n[4]) begin
      since_dump <= '1;
    end else if (sum_valid[0]) begin
      since_dump <= '0;
    end else if (since_dump != '1) begin
      since_dump <= since_dump + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && copy_load && !copy_region) begin
      assert (since_dump + 6'd2 <= 6'(LOOP_LIMIT))
        else $error("update reached the lanes %0d cycles after the dump", since_dump + 6'd2);
    end
  end

  // STATUS TIMING CHECK
  // Each epoch boundary, the cycle after bc_epoch at the lanes, gives a
  // status pulse K_TRK cycles later.
  logic [K_TRK:0] epoch_line;

  always_ff @(posedge clk) begin
    if (!core_rst_n[4]) begin
      epoch_line <= '0;
    end else begin
      epoch_line <= {epoch_line[K_TRK-1:0], bc_epoch[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && epoch_line[K_TRK]) begin
      assert (res_trk_valid)
        else $error("no status pulse after an epoch boundary");
    end
  end

endmodule
