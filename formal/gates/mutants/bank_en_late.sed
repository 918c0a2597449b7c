s/^\( *\.en *\)(ce)/\1(ce_late)/
/^  logic gclk;/a\
  logic ce_late;\
\
  always_ff @(posedge clk) begin\
    ce_late <= ce;\
  end
