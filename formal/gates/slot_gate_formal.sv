// Formal harness of a gated register bank against a plain load-enabled bank.
module slot_gate_formal (
  input  logic        clk,
  input  logic        next_test_en,
  input  logic        next_load,
  input  logic [15:0] next_data
);

  // SYNCHRONOUS INPUTS
  logic        test_en;
  logic        load;
  logic [15:0] data;

  always_ff @(posedge clk) begin
    test_en <= next_test_en;
    load <= next_load;
    data <= next_data;
  end

  // PLAIN BANK
  logic [15:0] plain_q;

  always_ff @(posedge clk) begin
    if (load) begin
      plain_q <= data;
    end
  end

  // GATED BANK WITH ITS LOAD CONDITION
  logic        guarded_clk;
  logic [15:0] guarded_q;

  c2c_icg u_guarded_icg (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (guarded_clk)
  );

  always_ff @(posedge guarded_clk) begin
    if (load) begin
      guarded_q <= data;
    end
  end

  // GATED BANK WITHOUT IT
  logic        bare_clk;
  logic [15:0] bare_q;

  c2c_icg u_bare_icg (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (bare_clk)
  );

  always_ff @(posedge bare_clk) begin
    bare_q <= data;
  end

  // START STATE
  logic first;

  formal_initstate u_first (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!clk);
      assume (guarded_q == plain_q);
      assume (bare_q == plain_q);
    end
  end

  // The bare bank takes data on every edge while test_en holds its gate
  // open, so it matches the plain bank only in functional mode.
`ifdef FUNCTIONAL_ONLY
  always_comb begin
    assume (!test_en);
  end
`endif

  // EQUIVALENCE
  always_comb begin
    if (!first) begin
      assert (guarded_q == plain_q);
`ifdef FUNCTIONAL_ONLY
      assert (bare_q == plain_q);
`endif
    end
  end

  // SCENARIOS
  // A load after two edges with the gate shut, and a shift edge that opens
  // the gate without a load.
  logic [1:0]  shut_edges = 2'd0;
  logic        late_load = 1'b0;
  logic        open_hold = 1'b0;
  logic [15:0] held_q;

  always_ff @(posedge clk) begin
    late_load <= load && (shut_edges >= 2'd2) && (data != plain_q);
    open_hold <= !load && test_en && (data != plain_q);
    held_q <= plain_q;
    if (load || test_en) begin
      shut_edges <= 2'd0;
    end else if (shut_edges != 2'd3) begin
      shut_edges <= shut_edges + 2'd1;
    end
  end

  always_comb begin
    if (!first) begin
      cover (late_load && (guarded_q == plain_q));
      cover (open_hold && (guarded_q == held_q));
    end
  end

endmodule
