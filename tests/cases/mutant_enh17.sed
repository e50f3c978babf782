s/^    chosen = (cur\.step == S_BIN && bin_valid) ? option\[bin_value\] : idle_option;$/    chosen = (1'b1 \&\& bin_valid) ? option[bin_value] : idle_option;/
