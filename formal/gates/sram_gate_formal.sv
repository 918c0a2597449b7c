// Formal harness of a gated SRAM wrapper against its ungated form.
module sram_gate_formal #(
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              next_test_en,
  input  logic              next_ce,
  input  logic              next_we,
  input  logic [ADDR_W-1:0] next_addr,
  input  logic [63:0]       next_wdata
);

  // SYNCHRONOUS INPUTS
  // Every input of the wrappers is a register on the free clock, so it
  // changes only at a rising edge, as the lane's bank request flops do.
  logic              test_en;
  logic              ce;
  logic              we;
  logic [ADDR_W-1:0] addr;
  logic [63:0]       wdata;

  always_ff @(posedge clk) begin
    test_en <= next_test_en;
    ce <= next_ce;
    we <= next_we;
    addr <= next_addr;
    wdata <= next_wdata;
  end

  // WRAPPERS
  logic [63:0] gated_rdata;
  logic [63:0] plain_rdata;
  logic [63:0] gated_word;
  logic [63:0] plain_word;
  logic        gated_clk;

  logic [63:0]       free_value;
  logic [ADDR_W-1:0] tracked;                     // the one address whose contents are compared

  formal_anyconst u_tracked (
    .value (free_value)
  );

  assign tracked = free_value[ADDR_W-1:0];

  if (ADDR_W == 8) begin : g_size
    c2c_sram_256x64 u_gated (
      .clk     (clk),
      .test_en (test_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (gated_rdata)
    );

    c2c_sram_256x64_ungated u_plain (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (plain_rdata)
    );

    assign gated_word = u_gated.u_mem.mem[tracked];
    assign plain_word = u_plain.u_mem.mem[tracked];
    assign gated_clk = u_gated.gclk;
  end else begin : g_size
    c2c_sram_128x64 u_gated (
      .clk     (clk),
      .test_en (test_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (gated_rdata)
    );

    c2c_sram_128x64_ungated u_plain (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (plain_rdata)
    );

    assign gated_word = u_gated.u_mem.mem[tracked];
    assign plain_word = u_plain.u_mem.mem[tracked];
    assign gated_clk = u_gated.gclk;
  end

  // START STATE
  // Both macros start from the same contents at the tracked address and the
  // same read data, with the clock low.
  logic first;

  formal_initstate u_first (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!clk);
      assume (gated_word == plain_word);
      assume (gated_rdata == plain_rdata);
    end
  end

  // READ DATA ORIGIN
  // The read data are compared while they come from the tracked address or
  // from the start state. Since the tracked address is free, this covers
  // every read.
  logic rdata_tracked = 1'b1;

  always_ff @(posedge clk) begin
    if (ce) begin
      rdata_tracked <= (addr == tracked);
    end
  end

  // MACRO CLOCK EDGES
  // Count the macro's edges against the clock edges whose inputs enable the
  // gate, modulo 4, so that a gate left open is caught as well as one shut.
  logic [1:0] gated_edges = 2'd0;
  logic [1:0] enabled_edges = 2'd0;

  always_ff @(posedge gated_clk) begin
    gated_edges <= gated_edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (ce || test_en) begin
      enabled_edges <= enabled_edges + 2'd1;
    end
  end

  // EQUIVALENCE
  always_comb begin
    if (!first) begin
      assert (gated_word == plain_word);
      assert (!rdata_tracked || (gated_rdata == plain_rdata));
      assert (gated_edges == enabled_edges);
    end
  end

  // SCENARIOS
  // A write of the tracked word, at least two edges with the gate shut, then
  // a read of it. Also a read of the written word with test_en high.
  logic [63:0] written_word;
  logic        written = 1'b0;
  logic [1:0]  shut_edges = 2'd0;
  logic        read_back = 1'b0;
  logic        scan_read = 1'b0;

  always_ff @(posedge clk) begin
    read_back <= 1'b0;
    scan_read <= ce && !we && test_en && (addr == tracked) && written;
    if (ce && we && (addr == tracked)) begin
      written <= 1'b1;
      written_word <= wdata;
      shut_edges <= 2'd0;
    end else if (!ce && !test_en && (shut_edges != 2'd3)) begin
      shut_edges <= shut_edges + 2'd1;
    end
    if (ce && !we && (addr == tracked) && written && (shut_edges >= 2'd2)) begin
      read_back <= 1'b1;
    end
  end

  always_comb begin
    if (!first) begin
      cover (read_back && (gated_rdata == written_word) && (plain_rdata == written_word));
      cover (scan_read && (gated_rdata == written_word) && (plain_rdata == written_word));
    end
  end

endmodule
