// Value free in every step of a proof trace.
module formal_anyseq (
  output [63:0] value
);

  (* anyseq *) reg [63:0] value;

endmodule
