s/^    logic        b;$/&\n    logic        mutant_active;/
s/^      n\.rec_push = 1'b0;$/&\n      mutant_active = 1'b0;/
s/^              present = blocks_present(cur\.cbp, cur\.t8x8, cur\.i16);$/&\n              mutant_active = g == 1 \&\& cur.cbp[3:0] != 4'd0;/
