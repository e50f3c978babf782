s/^  logic \[6:0\]   cur_col;$/&\n  logic         mutant_active;/
/^  \/\/ Datapath registers carry no reset\.$/i\  assign mutant_active = rst_n \&\& !seek \&\& (mb_end ? col_a : cur_col) != seek_col;\n
