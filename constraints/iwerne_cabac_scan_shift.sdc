# SHIFT CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]

# MODE
# Shift with the clamps open, so that the partition's chains reach their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports enh_iso_en]

source constraints/margins.sdc

# PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Fabric chain and AHB-Lite
set fabric_in [get_ports {scan_in[0] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                          ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set fabric_out [get_ports {scan_out[0] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_in
set_input_delay {*}$fabric_outside -min 0 $fabric_in
set_output_delay {*}$fabric_outside -max 2000 $fabric_out
set_output_delay {*}$fabric_outside -min 0 $fabric_out

# Core chains and other ports
set core_in [get_ports {scan_en test_mode enh_rst_n enh_iso_en bs_valid bs_engine[*] bs_last bs_data[*] se_ready
                        ref_in_data[*] ref_in_ctrl[*]}]
set core_out [get_ports {bs_ready[*] se_valid se_engine[*] se_last se_data[*] ref_out_data[*] ref_out_ctrl[*]}]
for {set chain 1} {$chain < 20} {incr chain} {
    lappend core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and leave reset through their synchronizers,
# so they are bounded to one shift period and not checked for hold. Each port counts from
# its own clock, because core_rst_n also reaches the bridge's synchronizer as data.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_max_delay 10000 -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# CLOCK CROSSINGS
# Chains stay within one clock, so only the bridge's synchronized handshake crosses.
# It is bounded to one shift period each way and not checked for hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
