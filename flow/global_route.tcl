set corners {SS FF}
source flow/load.tcl
source flow/figures.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source $::env(ROUTE_SETTINGS_TCL)

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/groute_congestion.rpt
estimate_parasitics -global_routing
stage_figures groute_first

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
# Cells that a level frees for hold repair alone (HOLD_CELLS) are barred again after it, so
# that no other repair picks them.
if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {$::env(HOLD_CELLS) ne ""} {
    set_dont_use $::env(HOLD_CELLS)
}

# PORT BUFFERS
# Setup repair may remove the buffer behind an input, which leaves the port on logic with no
# buffer between (core_rst_n at the top). Each such input gets one back. The ports held by
# case analysis are left alone, as in the first port buffering.
set held_ports {scan_en test_mode}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $held_ports} continue
    set net [get_nets -of_objects $port]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -buffer_name port_buffer
            puts "global route: buffer put back behind $name"
            break
        }
    }
}
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# REPORTS
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/reports/groute_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > $build/reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_electrical.rpt
stage_figures groute

# GATE TO DETAILED ROUTING
# Global routing stops on overflow by itself. Detailed routing starts only if setup at SS and
# hold at FF are close enough that its own repair can close them.
lassign [corner_slack max SS] setup
lassign [corner_slack min FF] hold
if {$setup < $::env(ROUTE_SETUP_FLOOR) || $hold < $::env(ROUTE_HOLD_FLOOR)} {
    error [format "global route: setup %.1f ps and hold %.1f ps, short of %s and %s for detailed routing" \
        $setup $hold $::env(ROUTE_SETUP_FLOOR) $::env(ROUTE_HOLD_FLOOR)]
}

write_db $build/groute.odb
write_def $build/groute.def
write_guides $build/groute.guide
