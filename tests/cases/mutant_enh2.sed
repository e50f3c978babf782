s/^    if (read_phase == 2'd1) begin$/    if (read_phase == 2'd0) begin/
