s/^  assign gt1_cap = (gt1 > 3'd4) ? 3'd4 : gt1;$/&\n\n  logic mutant_active;\n  assign mutant_active = elem == E_LEVEL \&\& (phase != 2'd0 || bin_idx != 6'd0) \&\& cat == 3'd3 \&\& gt1_cap == 3'd4;/
