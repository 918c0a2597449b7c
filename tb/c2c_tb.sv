// Self-checking top-level testbench of susak_c2c.
`timescale 1ns/1ps

module c2c_tb;

  import c2c_pkg::*;

  // SIZES
  localparam int LANES = 4;
  localparam int HIST = 16;
  localparam int PIX_N = 65536;
  localparam int BEAT_N = 32768;
  localparam int ROW_N = 64;
  localparam int EXP_N = 256;
  localparam int SET_N = 1024;
  localparam int CAND_N = 4;
  localparam int LEAD = 16;
  localparam int QUIET = 5;                   // cycles into a core reset before outputs must show reset values
  localparam int RING_QUIET = 5;              // ring cycles into a ring reset before ring_out is judged
  localparam int DROP_WINDOW = 2;             // cycles after rst_n rises in which a beat or select is dropped
  localparam int FIRST_WINDOW = 4;            // cycles after rst_n rises from which they are taken
  localparam real RESET_NS = 60.0;
  localparam int RESET_CYCLES = 60;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_TIMEOUT = 400;
  localparam int P_RESET_FIX = P_RESET << 16;

  // CLOCKS
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.0;
  string test_name = "";
  int test_index = 0;
  int seed = 0;                               // +seed, 0 for the runs that sign-off makes
  bit verbose = 1'b0;
  bit probes_required = 1'b0;                 // +probes: c2c_tb_probes.sv must be compiled in

  // Read where it is used, because the order of the initial blocks is free
  function automatic int seed_arg();
    int value;
    if (!$value$plusargs("seed=%d", value)) begin
      value = 0;
    end
    return value;
  endfunction

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    test_index = test_number(test_name);
    // Sign-off appends +period_ns=1 to every run, so this run sets its own
    // period. At 1.55 ns a table read's acknowledge crosses a ring edge in
    // part of the accesses, and a write's never does.
    if (test_name == "ring_timing") begin
      period_ns = 1.55;
    end
    seed = seed_arg();
    verbose = $test$plusargs("verbose");
    probes_required = $test$plusargs("probes");
    ring_period_ns = 10.0 + 0.002 * real'(test_index + 1);
    ring_phase_ns = 0.37 + 0.613 * real'(test_index) + 1.37 * real'(seed % 7);
  end

  initial begin
    #(0.1);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.1);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [LANES-1:0] in_valid = '0;
  logic [LANES-1:0] in_sol = '0;
  logic [LANES-1:0] in_eol = '0;
  logic [LANES-1:0][23:0] in_data = '0;
  logic in_rgn_valid = 1'b0;
  logic [7:0] in_rgn_id = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;

  logic [LANES-1:0] res_valid;
  logic [LANES-1:0] res_sol;
  logic [LANES-1:0] res_eol;
  logic [LANES-1:0] res_perr;
  logic [LANES-1:0][1:0] res_prev_ok;
  logic [LANES-1:0][1:0] res_next_ok;
  logic [LANES-1:0][71:0] res_data;
  logic res_trk_valid;
  logic [7:0] res_trk_region;
  logic [27:0] res_trk_pitch;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [18:0] scan_out;

  susak_c2c dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix0_valid     (in_valid[0]),
    .pix0_sol       (in_sol[0]),
    .pix0_eol       (in_eol[0]),
    .pix0_data      (in_data[0]),
    .pix1_valid     (in_valid[1]),
    .pix1_sol       (in_sol[1]),
    .pix1_eol       (in_eol[1]),
    .pix1_data      (in_data[1]),
    .pix2_valid     (in_valid[2]),
    .pix2_sol       (in_sol[2]),
    .pix2_eol       (in_eol[2]),
    .pix2_data      (in_data[2]),
    .pix3_valid     (in_valid[3]),
    .pix3_sol       (in_sol[3]),
    .pix3_eol       (in_eol[3]),
    .pix3_data      (in_data[3]),
    .pix_rgn_valid  (in_rgn_valid),
    .pix_rgn_id     (in_rgn_id),
    .res0_valid     (res_valid[0]),
    .res0_sol       (res_sol[0]),
    .res0_eol       (res_eol[0]),
    .res0_perr      (res_perr[0]),
    .res0_prev_ok   (res_prev_ok[0]),
    .res0_next_ok   (res_next_ok[0]),
    .res0_data      (res_data[0]),
    .res1_valid     (res_valid[1]),
    .res1_sol       (res_sol[1]),
    .res1_eol       (res_eol[1]),
    .res1_perr      (res_perr[1]),
    .res1_prev_ok   (res_prev_ok[1]),
    .res1_next_ok   (res_next_ok[1]),
    .res1_data      (res_data[1]),
    .res2_valid     (res_valid[2]),
    .res2_sol       (res_sol[2]),
    .res2_eol       (res_eol[2]),
    .res2_perr      (res_perr[2]),
    .res2_prev_ok   (res_prev_ok[2]),
    .res2_next_ok   (res_next_ok[2]),
    .res2_data      (res_data[2]),
    .res3_valid     (res_valid[3]),
    .res3_sol       (res_sol[3]),
    .res3_eol       (res_eol[3]),
    .res3_perr      (res_perr[3]),
    .res3_prev_ok   (res_prev_ok[3]),
    .res3_next_ok   (res_next_ok[3]),
    .res3_data      (res_data[3]),
    .res_trk_valid  (res_trk_valid),
    .res_trk_region (res_trk_region),
    .res_trk_pitch  (res_trk_pitch),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  int cycle = 0;
  int ring_cycle = 0;
  int errors = 0;
  int max_cycles = 100000;
  bit finishing = 1'b0;

  function automatic int test_number(input string name);
    case (name)
      "workload":   return 0;
      "pitch_ends": return 1;
      "track":      return 2;
      "flat":       return 3;
      "slew":       return 4;
      "gaps":       return 5;
      "regions":    return 6;
      "ring":       return 7;
      "resets":     return 8;
      "xcheck":     return 9;
      "tstat_wrap": return 10;
      "ring_timing": return 11;
      default:      return 12;
    endcase
  endfunction

  task automatic fail(input string msg);
    errors++;
    $display("ERROR core cycle %0d ring cycle %0d: %s", cycle, ring_cycle, msg);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  `include "c2c_tb_check.svh"
  `include "c2c_tb_gate.svh"
  `include "c2c_tb_ring.svh"
  `include "c2c_tb_timing.svh"
  `include "c2c_tb_drive.svh"
  `include "c2c_tb_files.svh"
  `include "c2c_tb_tstat.svh"
  `include "c2c_tb_tests.svh"

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > max_cycles && !finishing) begin
      $display("BENCH FAIL watchdog: %s passed its budget of %0d cycles", test_name, max_cycles);
      $finish;
    end
  end

  // MAIN
  initial begin
    void'($urandom(32'h5a5a_0000 + test_index + 32'h0001_0000 * seed_arg()));
    #(0.05);
    case (test_name)
      "workload":   test_workload();
      "pitch_ends": test_pitch_ends();
      "track":      test_track();
      "flat":       test_flat();
      "slew":       test_slew();
      "gaps":       test_gaps();
      "regions":    test_regions();
      "ring":       test_ring();
      "resets":     test_resets();
      "xcheck":     test_xcheck();
      "tstat_wrap": test_tstat_wrap();
      "ring_timing": test_ring_timing();
      default:      fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
