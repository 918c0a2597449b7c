// Leading-zero count of a 36-bit word.
module trk_lzc (
  input  logic [35:0] value,
  output logic [5:0]  count
);

  logic [63:0] level5;
  logic [31:0] level4;
  logic [15:0] level3;
  logic [7:0]  level2;
  // The lowest bit of the last level cannot change the count.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  level1;
  /* verilator lint_on UNUSEDSIGNAL */

  // A one below the word stops the count at 36 for a zero word.
  assign level5 = {value, 1'b1, 27'd0};

  assign count[5] = (level5[63:32] == 32'd0);
  assign level4   = count[5] ? level5[31:0] : level5[63:32];

  assign count[4] = (level4[31:16] == 16'd0);
  assign level3   = count[4] ? level4[15:0] : level4[31:16];

  assign count[3] = (level3[15:8] == 8'd0);
  assign level2   = count[3] ? level3[7:0] : level3[15:8];

  assign count[2] = (level2[7:4] == 4'd0);
  assign level1   = count[2] ? level2[3:0] : level2[7:4];

  assign count[1] = (level1[3:2] == 2'd0);
  assign count[0] = count[1] ? !level1[1] : !level1[3];

endmodule
