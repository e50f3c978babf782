s/^    logic        b;$/&\n    logic        mutant_active;/
s/^      n\.rec_push = 1'b0;$/&\n      mutant_active = g == 0 \&\& (cur.elem == E_MVD || cur.elem == E_LEVEL) \&\& cur.phase == 2'd3 \&\& cur.egk != 5'd0;/
