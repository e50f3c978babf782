/u_clamp_scan_out\.g_bit\[0\]\.u_and /,/;/s/\.B([^)]*)/.B(1'b1)/
