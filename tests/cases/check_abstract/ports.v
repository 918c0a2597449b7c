module susak_c2c (clk, rst_n, pix0_valid, pix0_data, pix_rgn_valid, res0_valid, res_trk_valid,
    ring_in_valid, ring_out_valid, scan_in, scan_out);
 input clk;
 input rst_n;
 input pix0_valid;
 input [1:0] pix0_data;
 input pix_rgn_valid;
 output res0_valid;
 output res_trk_valid;
 input ring_in_valid;
 output ring_out_valid;
 input [16:16] scan_in;
 output [16:16] scan_out;
endmodule
