s/^        level_inc = 4'd8;$/        level_inc = 4'd0;/
