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
for {set chain 1} {$chain < 26} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 224 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 224 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and leave reset through their synchronizers.
# With test_mode low a port reaches only its synchronizer's two flops and, for
# core_rst_n, the bridge's synchronizer as data. Each port counts from its own clock,
# since core_rst_n as data would otherwise have no launching clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set reset_pins [get_pins {u_core_reset.*/RESETN u_fabric_reset.*/RESETN u_bridge.u_core_reset_sync.meta*/D}]
# Release is asynchronous to both clocks and resolved by the two-flop synchronizers, so
# these five pins are bounded to one core period and have no removal or hold check.
set_max_delay 1122 -from $reset_ports -to $reset_pins
set_false_path -hold -from $reset_ports -to $reset_pins

# AHB BRIDGE CROSSINGS
# Only the bridge crosses between the clocks, and every other path between them is timed
# as it stands. Each crossing is bounded to the period of its capturing clock, within
# the two-cycle latency of the synchronizer that qualifies it.

# Request
set request [get_cells {u_bridge.request$*}]
set request_sync [get_cells {u_regs.u_request_sync.meta*}]
# The request is held until the core acknowledges it and enters the core through its
# synchronizer, so it has no hold check.
set_max_delay 1122 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Address, direction and write data
set request_fields [get_cells {u_bridge.request_address* u_bridge.request_write* u_bridge.request_wdata*}]
set field_takers [get_cells {u_regs.response_rdata* u_regs.response_error* u_regs.engine_enable*
                             u_regs.coupling_enable* u_regs.error_pending* u_regs.error_register*
                             u_regs.g_counter*}]
# They change only when a request starts, which waits until the last one has fallen at
# both ends, and the core reads them only while its synchronizer shows the request high.
set_max_delay 1122 -ignore_clock_latency -from $request_fields -to $field_takers
set_false_path -hold -from $request_fields -to $field_takers

# Acknowledge, engaged and not-ready
set handshake_levels [get_cells {u_regs.acknowledge* u_regs.engaged* u_regs.not_ready*}]
set bridge_syncs [get_cells {u_bridge.u_ack_sync.meta* u_bridge.u_engaged_sync.meta* u_bridge.u_core_sync.meta*}]
# Levels that the core holds until the bridge has answered them, each taken by its own
# synchronizer in the bridge, so they have no hold check.
set_max_delay 2500 -ignore_clock_latency -from $handshake_levels -to $bridge_syncs
set_false_path -hold -from $handshake_levels -to $bridge_syncs

# Read data and response
set response [get_cells {u_regs.response_rdata* u_regs.response_error*}]
set response_takers [get_cells {u_bridge.hrdata* u_bridge.hreadyout* u_bridge.hresp* u_bridge.request$*
                                u_bridge.settle*}]
# Loaded with the acknowledge and stable until the request falls, and read only once the
# bridge's synchronizer shows the acknowledge. response_error also ends the transfer, so
# it reaches the bridge's state flops beside hrdata.
set_max_delay 2500 -ignore_clock_latency -from $response -to $response_takers
set_false_path -hold -from $response -to $response_takers
