s/if (!CLK) begin/if (1'b1) begin/
