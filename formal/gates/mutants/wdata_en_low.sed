/u_wdata_icg/,/);/s/^\( *\.en *\)(wr_valid)/\1(1'b0)/
