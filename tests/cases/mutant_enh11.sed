s/^      E_BASE_MODE: begin$/      5'd20: begin/
