/posedge held_clk/,/^  end$/s/^    if (region) begin$/    begin/
