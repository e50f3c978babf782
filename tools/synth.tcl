set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef -library $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN RULES
# Registers keep their names and polarity so that the register-by-register
# proofs against the RTL pair every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)

# CLOCK GATING
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
write_hints $out/hints

# AREA FOR THE FLOORPLAN
set cell_area 0.0
set cells 0
set flops 0
set macros {}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        lappend macros "\"[get_property $cell ref_name]\""
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    incr cells
    if {[string match DFF* [get_property $cell ref_name]]} {
        incr flops
    }
}
set area [open $out/synth_area.json w]
puts $area "{\"cells\": $cells, \"flops\": $flops, \"cell_area\": [format %.3f $cell_area],"
puts $area " \"macros\": \[[join $macros {, }]\]}"
close $area
