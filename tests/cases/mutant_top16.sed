s/^  parameter int WIDTH = 1$/  parameter int WIDTH = 1,\n  parameter int STUCK_BIT = -1/
s/^      \.B (clamp_n),$/      .B (i == STUCK_BIT ? 1'b0 : clamp_n),/
s/^  cabac_iso_clamp #(\.WIDTH(ENH_SCAN_CHAINS)) u_clamp_scan_out (/  cabac_iso_clamp #(.WIDTH(ENH_SCAN_CHAINS), .STUCK_BIT(2)) u_clamp_scan_out (/
