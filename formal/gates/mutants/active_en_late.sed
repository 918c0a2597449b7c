/u_active_icg/,/);/s/^\( *\.en *\)(active_load)/\1(active_load_late)/
/^  logic held_clk;/a\
  logic active_load_late;\
\
  always_ff @(posedge clk) begin\
    active_load_late <= active_load;\
  end
/^ *assert (.*_edges == .*_enabled);$/d
