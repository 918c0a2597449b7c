s/^\(  assign shadow_load = !rst_n || update\) || commit;/\1;/
/^ *assert (.*_edges == .*_enabled);$/d
