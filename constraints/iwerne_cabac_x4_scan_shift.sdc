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
for {set chain 1} {$chain < 26} {incr chain} {
    lappend core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# ASYNCHRONOUS RESETS
# Test mode passes each reset port straight to the registers, past its synchronizer, so
# the ports are timed as data in shift, with the same budget as the other ports. Each
# port counts from its own clock, because core_rst_n also reaches the bridge's
# synchronizer as data.
set_input_delay {*}$core_outside -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max 2000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set reset_pins [get_pins {u_core_reset.*/RESETN u_fabric_reset.*/RESETN}]
# The synchronizers' own flops are off the chains and bypassed in test mode, so their
# release is bounded to one shift period and has no removal check.
set_max_delay 10000 -from $reset_ports -to $reset_pins
set_false_path -hold -from $reset_ports -to $reset_pins

# AHB BRIDGE CROSSINGS
# Chains stay within one clock, so only the bridge's handshake crosses. Each crossing is
# bounded to one shift period.

# Request
set request [get_cells {u_bridge.request$*}]
set request_sync [get_cells {u_regs.u_request_sync.meta*}]
# The request is held until the core acknowledges it and enters the core through its
# synchronizer, so it has no hold check.
set_max_delay 10000 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Address, direction and write data
set request_fields [get_cells {u_bridge.request_address* u_bridge.request_write* u_bridge.request_wdata*}]
set field_takers [get_cells {u_regs.response_rdata* u_regs.response_error* u_regs.engine_enable*
                             u_regs.coupling_enable* u_regs.error_pending* u_regs.error_register*
                             u_regs.g_counter*}]
# They change only when a request starts, which waits until the last one has fallen at
# both ends, and the core reads them only while its synchronizer shows the request high.
set_max_delay 10000 -ignore_clock_latency -from $request_fields -to $field_takers
set_false_path -hold -from $request_fields -to $field_takers

# Acknowledge, engaged and not-ready
set handshake_levels [get_cells {u_regs.acknowledge* u_regs.engaged* u_regs.not_ready*}]
set bridge_syncs [get_cells {u_bridge.u_ack_sync.meta* u_bridge.u_engaged_sync.meta* u_bridge.u_core_sync.meta*}]
# Levels that the core holds until the bridge has answered them, each taken by its own
# synchronizer in the bridge, so they have no hold check.
set_max_delay 10000 -ignore_clock_latency -from $handshake_levels -to $bridge_syncs
set_false_path -hold -from $handshake_levels -to $bridge_syncs

# Read data and response
set response [get_cells {u_regs.response_rdata* u_regs.response_error*}]
set response_takers [get_cells {u_bridge.hrdata* u_bridge.hreadyout* u_bridge.hresp* u_bridge.request$*
                                u_bridge.settle*}]
# Loaded with the acknowledge and stable until the request falls, and read only once the
# bridge's synchronizer shows the acknowledge. response_error also ends the transfer, so
# it reaches the bridge's state flops beside hrdata.
set_max_delay 10000 -ignore_clock_latency -from $response -to $response_takers
set_false_path -hold -from $response -to $response_takers
