s/^    logic        b;$/&\n    logic        mutant_active;/
s/^      n\.rec_push = 1'b0;$/&\n      mutant_active = g == 0 \&\& cur.bin_idx == 6'd38 \&\& (cur.elem == E_MBT_I || ((cur.elem == E_MBT_P || cur.elem == E_MBT_B) \&\& cur.phase == 2'd1));/
