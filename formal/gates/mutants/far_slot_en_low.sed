/g_far_slot/,/endmodule/s/^\( *\.en *\)(load)/\1(1'b0)/
