module gate_pins_wrapper (clk, en, test_en, gclk);
  input clk;
  input en;
  input test_en;
  output gclk;

  ICGx2_ASAP7_75t_R u_cell (.CLK(clk), .ENA(en), .SE(test_en), .GCLK(gclk));
endmodule

module gate_pins_bad (clk, en, scan_en, test_mode, gclk);
  input clk;
  input en;
  input scan_en;
  input test_mode;
  output [6:0] gclk;
  wire scan_buffered;
  wire scan_inverted;
  wire scan_restored;
  wire tied_low;
  wire scan_gated;

  // Through a buffer and a wrapper
  BUFx2_ASAP7_75t_R u_buffer (.A(scan_en), .Y(scan_buffered));
  gate_pins_wrapper u_buffered (.clk(clk), .en(en), .test_en(scan_buffered), .gclk(gclk[0]));

  // Through an inverter pair
  INVx1_ASAP7_75t_R u_invert_a (.A(scan_en), .Y(scan_inverted));
  INVx1_ASAP7_75t_R u_invert_b (.A(scan_inverted), .Y(scan_restored));
  ICGx2_ASAP7_75t_R u_paired (.CLK(clk), .ENA(en), .SE(scan_restored), .GCLK(gclk[1]));

  // Faults
  TIELOx1_ASAP7_75t_R u_tie (.L(tied_low));
  ICGx2_ASAP7_75t_R u_tied (.CLK(clk), .ENA(en), .SE(tied_low), .GCLK(gclk[2]));
  ICGx2_ASAP7_75t_R u_constant (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk[3]));
  ICGx2_ASAP7_75t_R u_other_port (.CLK(clk), .ENA(en), .SE(test_mode), .GCLK(gclk[4]));
  ICGx2_ASAP7_75t_R u_inverted (.CLK(clk), .ENA(en), .SE(scan_inverted), .GCLK(gclk[5]));
  NAND2xp33_ASAP7_75t_R u_nand (.A(scan_en), .B(en), .Y(scan_gated));
  gate_pins_wrapper u_gated (.clk(clk), .en(en), .test_en(scan_gated), .gclk(gclk[6]));
endmodule
