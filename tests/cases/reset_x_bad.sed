/^ *se_last <= 1'b0;$/d
