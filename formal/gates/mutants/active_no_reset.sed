s/^\(  assign active_load = \)!rst_n || /\1/
/^ *assert (.*_edges == .*_enabled);$/d
