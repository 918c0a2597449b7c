// First step of a proof.
module formal_initstate (
  output first
);

  assign first = $initstate;

endmodule
