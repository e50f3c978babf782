# CROSSTALK
# Repair in the layout tool also buffers nets against crosstalk, which no limit of ours asks
# for and which can cost thousands of buffers at a top, so those cures are turned off.
set_signoff_parts -noise_cures 0

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. Repair after the tree otherwise takes
# out the lone buffer behind fabric_rst_n, which gains it no time.
set_opt_config -keep_port_buffers 1
