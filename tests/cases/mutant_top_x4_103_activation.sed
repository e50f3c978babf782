/^  assign issue_b = /a\
\
  logic       want_b_mutant;\
  logic       forward_b_mutant;\
  logic       extra_read;\
  logic       ghost_busy;\
  logic [6:0] ghost_col;\
  logic       mutant_active;\
\
  assign want_b_mutant = two_ahead \&\& !ahead_valid;\
  assign forward_b_mutant = want_b_mutant \&\& buf0_valid \&\& buf_col == col_b \&\& !seek;\
  assign extra_read = !issue_read1 \&\& !issue_a \&\& !issue_write \&\& want_b_mutant \&\& !forward_b_mutant \&\& !seek\
                      \&\& !issue_b;\
\
  always_ff @(posedge clk) begin\
    ghost_busy <= rst_n \&\& extra_read;\
    ghost_col <= col_b;\
  end\
\
  assign mutant_active = ghost_busy \&\& ((ghost_col == col_a \&\& !next0_valid) || (ghost_col == col_b \&\& !ahead_valid));
