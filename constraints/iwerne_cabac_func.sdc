# CORE CLOCK
create_clock -name core_clk -period 1122 [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# MODE
# Functional operation holds the scan controls low, and shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/margins.sdc

# PORT BUDGETS
# Delays count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# BITSTREAM IN
set bitstream_in [get_ports {bs_valid bs_engine[*] bs_last bs_data[*]}]
set_input_delay {*}$core_outside -max 450 $bitstream_in
set_input_delay {*}$core_outside -min 0 $bitstream_in
set_output_delay {*}$core_outside -max 450 [get_ports {bs_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {bs_ready[*]}]

# SYNTAX OUT
# se_ready drives the load enable of the syntax-out register in its own cycle, which
# leaves the enable tree the period less the 500 ps budget.
set syntax_out [get_ports {se_valid se_engine[*] se_last se_data[*]}]
set_output_delay {*}$core_outside -max 500 $syntax_out
set_output_delay {*}$core_outside -min 0 $syntax_out
set_input_delay {*}$core_outside -max 500 [get_ports se_ready]
set_input_delay {*}$core_outside -min 0 [get_ports se_ready]

# REFERENCE BUS
set_input_delay {*}$core_outside -max 560 [get_ports {ref_in_data[*] ref_in_ctrl[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ref_in_data[*] ref_in_ctrl[*]}]
set_output_delay {*}$core_outside -max 560 [get_ports {ref_out_data[*] ref_out_ctrl[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ref_out_data[*] ref_out_ctrl[*]}]

# POWER CONTROL
set_input_delay {*}$core_outside -max 450 [get_ports {enh_iso_en enh_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {enh_iso_en enh_rst_n}]

# AHB-LITE
# ahb_hsel, ahb_htrans and ahb_hready reach the HREADYOUT and response flops through a
# few gates in their own cycle, within the same 1.0 ns input budget as the rest.
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                       ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 1100 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# SCAN PORTS
# Idle in this mode. A fifth of the period each way still leaves room for the path
# from enh_iso_en through the clamps to the partition's chain outputs.
set_input_delay {*}$fabric_outside -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 20} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 224 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 224 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and leave reset through their synchronizers,
# so they are bounded to one core period and not checked for hold. Each port counts from
# its own clock, because core_rst_n also reaches the bridge's synchronizer as data, which
# would otherwise have no launching clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_max_delay 1122 -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# CLOCK CROSSINGS
# The bridge passes each access by request and acknowledge through two-flop synchronizers
# and holds address and data stable while the request is up. Paths from fabric_clk are
# bounded to one core period, within the two-cycle synchronizer latency, and hold is not
# checked on them.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The acknowledge and the read data that it qualifies cross back the same way, bounded to
# one fabric period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
