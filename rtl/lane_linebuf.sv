// Line buffer of two bank groups with register rings for the near and far readers.
module lane_linebuf
  import c2c_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // WRITE
  input  logic                                   wr_valid,
  input  logic [WORD_ADDR_W-1:0]                 wr_word,
  input  logic [LINE_W-1:0]                      wr_data,

  // NEAR RINGS
  input  logic [1:0]                             near_active,
  input  logic [1:0]                             near_clear,
  input  logic                                   near_first,      // ring served first
  input  logic [1:0][WORD_ADDR_W-1:0]            near_head,
  input  logic [1:0][2:0]                        near_avail,      // readable words from the head, 0 to 4

  // FAR RING
  input  logic                                   far_active,
  input  logic                                   far_flush,
  input  logic [WORD_ADDR_W-1:0]                 far_head,

  // SELECTION
  input  logic                                   near_sel_ring,
  input  logic [WORD_ADDR_W-1:0]                 near_sel_word,
  input  logic                                   near_sel_half,
  input  logic [WORD_ADDR_W+1:0]                 far_sel_pixel,
  output logic [1:0][PIX_W:0]                    near_pair,       // {parity, pixel}
  output logic                                   near_hit,
  output logic [TAP_SPAN-1:0][PIX_W:0]           far_taps,
  output logic                                   far_hit
);

  localparam int ROW_W = $clog2(BANK_DEPTH);
  localparam int FAR_TAG_W = WORD_ADDR_W - 3;

  // RING STATE
  logic [1:0][NEAR_SLOTS-1:0][LINE_W-1:0]        near_data;
  logic [1:0][NEAR_SLOTS-1:0][ROW_W-1:0]         near_tag;        // word without its slot bits
  logic [1:0][NEAR_SLOTS-1:0]                    near_valid;
  logic [FAR_SLOTS-1:0][LINE_W-1:0]              far_data;
  logic [FAR_SLOTS-1:0][FAR_TAG_W-1:0]           far_tag;
  logic [FAR_SLOTS-1:0]                          far_valid;

  // SRAM PORTS
  logic [BANKS-1:0]                              near_ce;
  logic [BANKS-1:0]                              far_ce;
  logic [BANKS-1:0]                              bank_we;
  logic [BANKS-1:0][ROW_W-1:0]                   near_addr;
  logic [BANKS-1:0][ROW_W-1:0]                   far_addr;
  logic [LINE_W-1:0]                             wdata_q;
  logic [BANKS-1:0][WORD_W-1:0]                  near_rdata;
  logic [BANKS-1:0][WORD_W-1:0]                  far_rdata;

  // READS IN FLIGHT
  logic [BANKS-1:0]                              near_req_q;      // address stage
  logic [BANKS-1:0]                              near_req_ring_q;
  logic [BANKS-1:0]                              near_ret_q;      // data stage
  logic [BANKS-1:0]                              near_ret_ring_q;
  logic [BANKS-1:0][ROW_W-1:0]                   near_ret_row_q;
  logic [BANKS-1:0]                              far_req_q;
  logic [BANKS-1:0]                              far_req_hi_q;
  logic [BANKS-1:0]                              far_ret_q;
  logic [BANKS-1:0]                              far_ret_hi_q;
  logic [BANKS-1:0][ROW_W-1:0]                   far_ret_row_q;

  // EXPECTED WORDS
  // Slot i of a ring holds the one word at or after the head whose low
  // address bits equal i, so each slot loads from a single bank.
  logic [1:0][NEAR_SLOTS-1:0][WORD_ADDR_W-1:0]   near_expect;
  logic [1:0][NEAR_SLOTS-1:0][1:0]               near_ahead;
  logic [1:0][NEAR_SLOTS-1:0]                    near_want;
  logic [FAR_SLOTS-1:0][WORD_ADDR_W-1:0]         far_expect;
  logic [FAR_SLOTS-1:0][2:0]                     far_ahead;
  logic [FAR_SLOTS-1:0]                          far_want;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < NEAR_SLOTS; i++) begin
        logic hit;
        logic pending;
        near_ahead[r][i] = 2'(i) - near_head[r][1:0];
        if (2'(i) >= near_head[r][1:0]) begin
          near_expect[r][i] = {near_head[r][WORD_ADDR_W-1:2], 2'(i)};
        end else begin
          near_expect[r][i] = {near_head[r][WORD_ADDR_W-1:2] + 1'b1, 2'(i)};
        end
        hit = near_valid[r][i] && (near_tag[r][i] == near_expect[r][i][WORD_ADDR_W-1:2]);
        pending = near_req_q[i] && (near_req_ring_q[i] == 1'(r))
                  && (near_addr[i] == near_expect[r][i][WORD_ADDR_W-1:2]);
        pending = pending || (near_ret_q[i] && (near_ret_ring_q[i] == 1'(r))
                  && (near_ret_row_q[i] == near_expect[r][i][WORD_ADDR_W-1:2]));
        near_want[r][i] = near_active[r] && !hit && !pending && ({1'b0, near_ahead[r][i]} < near_avail[r]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < FAR_SLOTS; i++) begin
      logic hit;
      logic pending;
      far_ahead[i] = 3'(i) - far_head[2:0];
      if (3'(i) >= far_head[2:0]) begin
        far_expect[i] = {far_head[WORD_ADDR_W-1:3], 3'(i)};
      end else begin
        far_expect[i] = {far_head[WORD_ADDR_W-1:3] + 1'b1, 3'(i)};
      end
      hit = far_valid[i] && (far_tag[i] == far_expect[i][WORD_ADDR_W-1:3]);
      pending = far_req_q[i % BANKS] && (far_req_hi_q[i % BANKS] == (i >= BANKS))
                && (far_addr[i % BANKS] == far_expect[i][WORD_ADDR_W-1:2]);
      pending = pending || (far_ret_q[i % BANKS] && (far_ret_hi_q[i % BANKS] == (i >= BANKS))
                && (far_ret_row_q[i % BANKS] == far_expect[i][WORD_ADDR_W-1:2]));
      far_want[i] = far_active && !hit && !pending;
    end
  end

  // BANK ARBITRATION
  // A write owns its bank for the cycle. The other banks serve the ring
  // reads, near ring first by priority, far slots nearest the head first.
  logic [BANKS-1:0]                              wr_bank;
  logic [BANKS-1:0]                              near_rd;
  logic [BANKS-1:0]                              near_rd_ring;
  logic [BANKS-1:0][ROW_W-1:0]                   near_rd_row;
  logic [BANKS-1:0]                              far_rd;
  logic [BANKS-1:0]                              far_rd_hi;
  logic [BANKS-1:0][ROW_W-1:0]                   far_rd_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic near_second;
      logic far_low_first;
      logic far_pick_hi;
      wr_bank[b] = wr_valid && (wr_word[1:0] == 2'(b));

      near_second = !near_first;
      if (near_want[near_first][b]) begin
        near_rd_ring[b] = near_first;
      end else begin
        near_rd_ring[b] = near_second;
      end
      near_rd[b] = !wr_bank[b] && (near_want[near_first][b] || near_want[near_second][b]);
      near_rd_row[b] = near_expect[near_rd_ring[b]][b][WORD_ADDR_W-1:2];

      far_low_first = !far_ahead[b][2];
      if (far_low_first) begin
        far_pick_hi = !far_want[b];
      end else begin
        far_pick_hi = far_want[b + BANKS];
      end
      far_rd_hi[b] = far_pick_hi;
      far_rd[b] = !wr_bank[b] && (far_want[b] || far_want[b + BANKS]);
      far_rd_row[b] = far_pick_hi ? far_expect[b + BANKS][WORD_ADDR_W-1:2] : far_expect[b][WORD_ADDR_W-1:2];
    end
  end

  // SRAM INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_ce <= '0;
      far_ce <= '0;
      bank_we <= '0;
      near_req_q <= '0;
      far_req_q <= '0;
    end else begin
      near_ce <= wr_bank | near_rd;
      far_ce <= wr_bank | far_rd;
      bank_we <= wr_bank;
      near_req_q <= near_rd;
      far_req_q <= far_rd;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      near_addr[b] <= wr_bank[b] ? wr_word[WORD_ADDR_W-1:2] : near_rd_row[b];
      far_addr[b] <= wr_bank[b] ? wr_word[WORD_ADDR_W-1:2] : far_rd_row[b];
    end
    near_req_ring_q <= near_rd_ring;
    far_req_hi_q <= far_rd_hi;
  end

  // WRITE DATA CLOCK
  logic wdata_clk;

  c2c_icg u_wdata_icg (
    .clk     (clk),
    .en      (wr_valid),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (wr_valid) begin
      wdata_q <= wr_data;
    end
  end

  // BANKS
  logic [WORD_W-1:0] wdata_word;

  assign wdata_word = {{(WORD_W - LINE_W){1'b0}}, wdata_q};

  c2c_sram_256x64 u_near_0 (.clk(clk), .test_en(scan_en), .ce(near_ce[0]), .we(bank_we[0]), .addr(near_addr[0]), .wdata(wdata_word), .rdata(near_rdata[0]));
  c2c_sram_256x64 u_near_1 (.clk(clk), .test_en(scan_en), .ce(near_ce[1]), .we(bank_we[1]), .addr(near_addr[1]), .wdata(wdata_word), .rdata(near_rdata[1]));
  c2c_sram_256x64 u_near_2 (.clk(clk), .test_en(scan_en), .ce(near_ce[2]), .we(bank_we[2]), .addr(near_addr[2]), .wdata(wdata_word), .rdata(near_rdata[2]));
  c2c_sram_256x64 u_near_3 (.clk(clk), .test_en(scan_en), .ce(near_ce[3]), .we(bank_we[3]), .addr(near_addr[3]), .wdata(wdata_word), .rdata(near_rdata[3]));
  c2c_sram_256x64 u_far_0 (.clk(clk), .test_en(scan_en), .ce(far_ce[0]), .we(bank_we[0]), .addr(far_addr[0]), .wdata(wdata_word), .rdata(far_rdata[0]));
  c2c_sram_256x64 u_far_1 (.clk(clk), .test_en(scan_en), .ce(far_ce[1]), .we(bank_we[1]), .addr(far_addr[1]), .wdata(wdata_word), .rdata(far_rdata[1]));
  c2c_sram_256x64 u_far_2 (.clk(clk), .test_en(scan_en), .ce(far_ce[2]), .we(bank_we[2]), .addr(far_addr[2]), .wdata(wdata_word), .rdata(far_rdata[2]));
  c2c_sram_256x64 u_far_3 (.clk(clk), .test_en(scan_en), .ce(far_ce[3]), .we(bank_we[3]), .addr(far_addr[3]), .wdata(wdata_word), .rdata(far_rdata[3]));

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_ret_q <= '0;
      far_ret_q <= '0;
    end else begin
      near_ret_q <= near_req_q;
      far_ret_q <= far_req_q;
    end
  end

  always_ff @(posedge clk) begin
    near_ret_ring_q <= near_req_ring_q;
    near_ret_row_q <= near_addr;
    far_ret_hi_q <= far_req_hi_q;
    far_ret_row_q <= far_addr;
  end

  // RING REGISTERS
  // Read data go from each bank straight into the slots that map to it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= '0;
      far_valid <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < NEAR_SLOTS; i++) begin
          if (near_clear[r]) begin
            near_valid[r][i] <= 1'b0;
          end else if (near_ret_q[i] && (near_ret_ring_q[i] == 1'(r))) begin
            near_valid[r][i] <= 1'b1;
          end
        end
      end
      for (int i = 0; i < FAR_SLOTS; i++) begin
        if (far_flush) begin
          far_valid[i] <= 1'b0;
        end else if (far_ret_q[i % BANKS] && (far_ret_hi_q[i % BANKS] == (i >= BANKS))) begin
          far_valid[i] <= 1'b1;
        end
      end
    end
  end

  // RING SLOT CLOCKS
  // A slot loads once for each word that its bank returns to it, so each
  // slot has a clock gate of its own, enabled by exactly that load.
  for (genvar r = 0; r < 2; r++) begin : g_near_ring
    for (genvar i = 0; i < NEAR_SLOTS; i++) begin : g_slot
      logic load;
      logic slot_clk;

      assign load = near_ret_q[i] && (near_ret_ring_q[i] == 1'(r));

      c2c_icg u_icg (
        .clk     (clk),
        .en      (load),
        .test_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (load) begin
          near_data[r][i] <= near_rdata[i][LINE_W-1:0];
          near_tag[r][i] <= near_ret_row_q[i];
        end
      end
    end
  end

  for (genvar i = 0; i < FAR_SLOTS; i++) begin : g_far_slot
    logic load;
    logic slot_clk;

    assign load = far_ret_q[i % BANKS] && (far_ret_hi_q[i % BANKS] == (i >= BANKS));

    c2c_icg u_icg (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (load) begin
        far_data[i] <= far_rdata[i % BANKS][LINE_W-1:0];
        far_tag[i] <= far_ret_row_q[i % BANKS][ROW_W-1:1];
      end
    end
  end

  // NEAR SELECTION
  logic [LINE_W-1:0] near_word;
  logic [1:0]        near_slot;

  assign near_slot = near_sel_word[1:0];
  assign near_word = near_data[near_sel_ring][near_slot];
  assign near_hit = near_valid[near_sel_ring][near_slot] && (near_tag[near_sel_ring][near_slot] == near_sel_word[WORD_ADDR_W-1:2]);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      int p;
      p = 2 * int'(near_sel_half) + k;
      near_pair[k] = {near_word[4 * PIX_W + p], near_word[p * PIX_W +: PIX_W]};
    end
  end

  // FAR SELECTION
  logic [WORD_ADDR_W-1:0]                    far_first_word;
  logic [4*FAR_SEL_WORDS-1:0][PIX_W:0]       far_pixels;
  logic [FAR_SEL_WORDS-1:0]                  far_word_hit;

  assign far_first_word = far_sel_pixel[WORD_ADDR_W+1:2];

  always_comb begin
    for (int n = 0; n < FAR_SEL_WORDS; n++) begin
      logic [WORD_ADDR_W-1:0] word;
      logic [2:0]             slot;
      word = far_first_word + WORD_ADDR_W'(n);
      slot = word[2:0];
      far_word_hit[n] = far_valid[slot] && (far_tag[slot] == word[WORD_ADDR_W-1:3]);
      for (int p = 0; p < 4; p++) begin
        far_pixels[4 * n + p] = {far_data[slot][4 * PIX_W + p], far_data[slot][p * PIX_W +: PIX_W]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TAP_SPAN; k++) begin
      far_taps[k] = far_pixels[int'(far_sel_pixel[1:0]) + k];
    end
  end

  assign far_hit = &far_word_hit;

  // CHECKS
  // The checks start once a reset has been seen, because the registers hold
  // any value before it. The flag feeds only assertions, so synthesis drops
  // it together with its start value.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((near_rd & wr_bank) == '0) else $error("near read on the bank being written");
      assert ((far_rd & wr_bank) == '0) else $error("far read on the bank being written");
    end
  end

endmodule
