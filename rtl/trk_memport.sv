// Memory port shared by the tracker and the ring, tracker first.
module trk_memport #(
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              track_ce,
  input  logic              track_we,
  input  logic [ADDR_W-1:0] track_addr,
  input  logic [63:0]       track_wdata,
  input  logic              ring_req,
  input  logic              ring_we,
  input  logic [ADDR_W-1:0] ring_addr,
  input  logic [63:0]       ring_wdata,
  output logic              ring_grant,
  output logic              mem_ce,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [63:0]       mem_wdata,
  input  logic [63:0]       mem_rdata,
  output logic [63:0]       rdata
);

  assign ring_grant = ring_req & !track_ce;
  assign mem_ce     = track_ce | ring_req;
  assign mem_we     = track_ce ? track_we : (ring_req && ring_we);
  assign mem_addr   = track_ce ? track_addr : ring_addr;
  assign mem_wdata  = track_ce ? track_wdata : ring_wdata;

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    rdata <= mem_rdata;
  end

endmodule
