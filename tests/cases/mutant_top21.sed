/INVx1_ASAP7_75t_R u_test_inv (/,/);/s/\.A (test_mode),/.A (1'b0),/
