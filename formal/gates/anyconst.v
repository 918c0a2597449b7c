// Value fixed for a whole proof trace.
module formal_anyconst (
  output [63:0] value
);

  (* anyconst *) reg [63:0] value;

endmodule
