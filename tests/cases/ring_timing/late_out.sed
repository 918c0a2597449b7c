s/\.ring_out_valid (ring_out_valid),/.ring_out_valid (dut_ring_out_valid),/
s/\.ring_out_data  (ring_out_data),/.ring_out_data  (dut_ring_out_data),/
/^  logic \[15:0\] ring_out_data;$/a\
  logic dut_ring_out_valid;\
  logic [15:0] dut_ring_out_data;\
\
  always @(posedge ring_clk) begin\
    ring_out_valid <= dut_ring_out_valid;\
    ring_out_data <= dut_ring_out_data;\
  end
