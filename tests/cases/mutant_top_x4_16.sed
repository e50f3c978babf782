s/^  parameter int WIDTH = 1$/  parameter int WIDTH = 1,\n  parameter int STUCK_BIT = -1/
s/^      \.B (clamp_n),$/      .B (i == STUCK_BIT ? 1'b1 : clamp_n),/
s/^  cabac_iso_clamp #(\.WIDTH(32 \* PAIRS)) u_clamp_rec_data (/  cabac_iso_clamp #(.WIDTH(32 * PAIRS), .STUCK_BIT(38)) u_clamp_rec_data (/
