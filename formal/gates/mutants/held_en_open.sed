/u_held_icg/,/);/s/^\( *\.en *\)(region)/\1(1'b1)/
