/^    if (!rst_n) begin$/,/^    end else/s/^      row_start <= '0;$/      row_start <= 14'h0200;/
