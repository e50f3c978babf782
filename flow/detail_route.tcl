set corners {SS FF}
source flow/load.tcl
source flow/figures.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source $::env(ROUTE_SETTINGS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# FILLERS
# Rows are filled ahead of the router, so that its last check covers the fillers too.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router stops on its own time limit, so a run that does not converge ends with
# markers left and fails below.
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
    set file [open $build/reports/route_drc.rpt]
    set markers [regexp -all {violation type} [read $file]]
    close $file
}

# ANTENNAS
# The kit states no antenna rules, so the router's own cure has nothing to do. The check
# stays so that a changed technology LEF shows.
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]

# CHECKS
require_constrained "detailed route"
if {$markers > 0 || $antennas > 0} {
    error "detailed route: $markers router markers and $antennas antenna violations left"
}

# The router's patches are dropped by extraction, so the database is written first. The
# netlist leaves out fillers and taps, which hold no logic. A level with an ECO stage keeps
# these outputs as route.*, and the ECO writes final.* from them.
set output [expr {$::env(ECO_STAGE) ne "" ? "route" : "final"}]
write_db $build/$output.odb
write_def $build/$output.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $build/$output.v
write_sdc $build/$output.sdc

# EXTRACTION
# The kit has one set of rules, which both corners read.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$output.spef
foreach each $corners {
    read_spef -corner $each $build/$output.spef
}

# REPORTS
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/reports/route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > $build/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.rpt
report_clock_skew > $build/reports/route_skew.rpt
report_design_area
stage_figures route router_markers $markers antenna_violations $antennas
