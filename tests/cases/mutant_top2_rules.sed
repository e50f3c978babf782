s/^    assign queued = cmd_tail - cmd_head;$/&\n\n    logic proof_assume;\n    assign proof_assume = !(cmd_push[e] \&\& queued == (CP+1)'(CMD_DEPTH));/
