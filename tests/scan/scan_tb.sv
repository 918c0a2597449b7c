// Scan shift testbench for the lane or, with SCAN_TOP defined, the top netlist.
`timescale 1ns/1ps

module scan_tb;

  `include "scan_params.svh"

  localparam real PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 2.5;
  localparam int EXTRA_BITS = 256;

  // LONGEST CHAIN
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > result) begin
        result = CHAIN_LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int SHIFTS = longest() + EXTRA_BITS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][SHIFTS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  // CLOCKS
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // DESIGN
`ifdef SCAN_TOP
  susak_c2c dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  c2c_lane dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // SHIFT
  // Bit i enters before rising edge i, so after edge i the chain's last flop
  // holds bit i - length + 1, inverted once for each inverting stage.
  task automatic shift(input int clock);
    for (int i = 0; i < SHIFTS; i++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == clock) begin
          scan_in[chain] = pattern[chain][i];
        end
      end
      if (clock == 0) begin
        @(posedge clk);
        @(negedge clk);
      end else begin
        @(posedge ring_clk);
        @(negedge ring_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        if (CHAIN_CLOCK[chain] != clock || CHAIN_LENGTH[chain] == 0) begin
          continue;
        end
        first = i - CHAIN_LENGTH[chain] + 1;
        if (first < 0) begin
          continue;
        end
        expected = pattern[chain][first] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          wrong[chain]++;
        end
      end
    end
  endtask

  initial begin
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int i = 0; i < SHIFTS; i++) begin
        pattern[chain][i] = 1'($urandom());
      end
    end

    fork
      shift(0);
      shift(1);
    join

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  checked %5d  wrong %5d  unknown %5d", chain, CHAIN_LENGTH[chain],
               checked[chain], wrong[chain], unknown[chain]);
      if (CHAIN_LENGTH[chain] == 0 || checked[chain] == 0 || wrong[chain] != 0 || unknown[chain] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (SHIFTS + 100));
    $error("watchdog: the shift did not end");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
