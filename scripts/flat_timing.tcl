set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(TOP)
set instance $::env(FLAT_INSTANCE)
set prefix "$instance/"

# INPUTS
# Parasitics exist only once a level is routed, and a run without them is no result. Each
# level's may be given per corner, and the first file found is read.
proc first_found {what candidates} {
    set candidates [string map [list CORNER $::corner] $candidates]
    foreach path $candidates {
        if {[file exists $path]} {
            return $path
        }
    }
    error "flat timing: no $what, none of [join $candidates {, }] exists"
}

set spef [first_found "parasitics of $top" $::env(FLAT_SPEF)]
set partition_spef [first_found "parasitics of $::env(PARTITION)" $::env(FLAT_PARTITION_SPEF)]
set netlist [first_found "netlist of $top" $::env(FLAT_NETLIST)]
set partition_netlist [first_found "netlist of $::env(PARTITION)" $::env(FLAT_PARTITION_NETLIST)]

# LIBRARIES AND NETLISTS
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $netlist
link_design $::env(TOP_MODULE)

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/${top}_${mode}.sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $spef
read_spef -path $instance $partition_spef

# A driver whose net has no load has nothing to annotate, so only loaded nets count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set pins [get_pins -quiet $name]
    set driver [expr {[llength $pins] ? $pins : [get_ports -quiet $name]}]
    if {![llength $driver]} continue
    set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "flat: $corner $mode, [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
    error "flat timing: the parasitics do not cover the netlists"
}

# SLACK BY LEVEL
proc level_of {name} {
    expr {[string first $::prefix $name] == 0 ? "partition" : "top"}
}

foreach side {max min} {
    foreach level {top partition} {
        set worst($level,$side) inf
        set worst_end($level,$side) none
    }
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set level [level_of $endpoint]
        set slack [get_property $end slack]
        if {$slack < $worst($level,$side)} {
            set worst($level,$side) $slack
            set worst_end($level,$side) $endpoint
        }
    }
}
set flat_setup [worst_slack -max]
set flat_hold [worst_slack -min]

# CLOCK ARRIVAL BY LEVEL
# Each register counts at the middle of its early and late arrival of the rising edge,
# since the pin's plain arrival also holds the falling edge half a period later.
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} continue
        set level [level_of [get_full_name $pin]]
        lappend arrival($name,$level) [expr {($late + $early) / 2.0}]
        lappend arrival($name,flat) [expr {($late + $early) / 2.0}]
    }
}

# REPORT
set result [open $::env(FLAT_RESULT) w]
foreach level {top partition} {
    puts $result [format "%s\t%s\t%s\tslack\t%.1f\t%.1f\t%s\t%s" $corner $mode $level $worst($level,max) \
        $worst($level,min) $worst_end($level,max) $worst_end($level,min)]
}
puts $result [format "%s\t%s\tflat\tslack\t%.1f\t%.1f" $corner $mode $flat_setup $flat_hold]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach level {top partition flat} {
        if {![info exists arrival($name,$level)]} continue
        set values $arrival($name,$level)
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $result [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%d" $corner $mode $level $name $low $high $mean \
            [llength $values]]
    }
}
close $result

report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
