s/^    logic        b;$/&\n    logic        mutant_active;/
s/^      n\.rec_push = 1'b0;$/&\n      mutant_active = g == 0 \&\& cur.step == S_BIN \&\& cur.elem == E_MOTION_PRED \&\& cur.list \&\& cur.part == 2'd0 \&\& cur.mp_l1[0];/
