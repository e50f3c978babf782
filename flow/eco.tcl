set corners {SS FF}
source flow/load.tcl
source flow/figures.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source $::env(ROUTE_SETTINGS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ROUTED PARASITICS
foreach each $corners {
    read_spef -corner $each $build/route.spef
}
stage_figures eco_first

# FILLERS OUT
remove_fillers

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# HOLD REPAIR
global_route -start_incremental
if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {$::env(HOLD_CELLS) ne ""} {
    set_dont_use $::env(HOLD_CELLS)
}

# DRIVERS OF HELD PARTITION INPUTS
# The partition's inputs under case analysis have no port buffer, so the top's driver also
# drives the partition's own wires, which sign-off reads flat. Each such driver gets at least
# the drive that the partition's constraints assume.
foreach pin_name $::env(ECO_HELD_PARTITION_PINS) {
    set net [[[$block findInst u_enh] findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set name [[$driver getMaster] getName]
        if {[regexp {^BUFx[23]_ASAP7_75t_(.)$} $name -> flavor]} {
            $driver swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavor]
            puts "eco: [$driver getName] on $pin_name from $name to BUFx4_ASAP7_75t_$flavor"
        }
    }
}

# NEW AND RESIZED CELLS
set changed {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    dict set changed $name $inst
}
puts "eco: [dict size $changed] cells changed, $added of them added"

# LEGALIZATION
# Unchanged cells are locked while the new and resized ones are legalized, and then get
# their own status back.
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# ROUTES OF CHANGED NETS
set nets {}
dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
    set file [open $build/reports/eco_drc.rpt]
    set markers [regexp -all {violation type} [read $file]]
    close $file
}
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
require_constrained "eco"
if {$markers > 0 || $antennas > 0} {
    error "eco: $markers router markers and $antennas antenna violations left"
}

# OUTPUTS
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $build/final.v
write_sdc $build/final.sdc

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach each $corners {
    read_spef -corner $each $build/final.spef
}

# REPORTS
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/reports/eco_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > $build/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
report_clock_skew > $build/reports/eco_skew.rpt
report_design_area
stage_figures eco router_markers $markers antenna_violations $antennas cells_changed [dict size $changed] \
    cells_added $added
