s/^  logic        commit_fire;$/&\n  logic        mutant_active;/
s/^    chosen = (cur\.step == S_BIN && bin_valid) ? option\[bin_value\] : idle_option;$/&\n    mutant_active = (cur.step == S_BIN \&\& bin_valid) != (1'b1 \&\& bin_valid);/
