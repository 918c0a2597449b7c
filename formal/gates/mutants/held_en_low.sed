/u_held_icg/,/);/s/^\( *\.en *\)(region)/\1(1'b0)/
/^ *assert (.*_edges == .*_enabled);$/d
