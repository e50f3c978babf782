set corners {SS FF}
source flow/load.tcl
source flow/figures.tcl
read_db $build/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source $::env(ROUTE_SETTINGS_TCL)
set block [ord::get_db_block]
file mkdir $build/reports

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MEMORY CLOCKS
# The tree builder would give the memories a macro tree of their own, clocked well ahead
# of the registers. Their clock pins leave the tree now and join the register tree after it.
set memory_pins {}
set memory_nets {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"]] {
    if {![get_property $pin is_clock]} continue
    set iterm [$block findITerm [get_full_name $pin]]
    dict lappend memory_pins [$iterm getInst] $iterm
    dict set memory_nets [$iterm getInst] [$iterm getNet]
    $iterm disconnect
}

# TREE
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_ARGS)

# SMALL CLOCKS
# A clock of ten registers or fewer can be left without a tree, which sign-off fails.
foreach clock [all_clocks] {
    set registers [lmap inst [all_registers -clock $clock -cells] { get_full_name $inst }]
    if {[llength $registers] > 10} continue
    set net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    set direct [lmap iterm [$net getITerms] { expr {[[$iterm getInst] getName] in $registers ? $iterm : [continue]} }]
    if {[llength $direct]} {
        insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$net getName] \
            -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
    }
}

# PORT BUDGETS
# Sourced again now that the tree is built, so the port delays count from the registers'
# mean arrival.
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement

# MEMORIES ON THE REGISTER TREE
# Each memory gets a leaf buffer of its own at its clock pins. Among the eight nearest nets
# of the tree ahead of any clock gate, and the sizes of clock buffer, it takes the pair that
# brings its clock closest to the registers' mean arrival at the slow corner. A memory on
# the leaf of the nearest ungated register came 190 ps late, because that leaf stands some
# 60 um away.
proc ungated_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[ungated_nets [$output getNet]]
            }
        }
    }
    return $found
}

set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {
    expr {[string match fake* [get_property [get_property $pin instance] ref_name]] ? [continue] : [get_property $pin arrival_max_rise]}
}]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set microns [$block getDbUnitsPerMicron]
dict for {memory pins} $memory_pins {
    set clock_pins [lmap iterm $pins { get_pins "[$memory getName]/[[$iterm getMTerm] getName]" }]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set candidates {}
    foreach net [ungated_nets [dict get $memory_nets $memory]] {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 7]
    foreach iterm $pins {
        $iterm connect [lindex $candidates 0 1]
    }
    set name [regsub -all {[^A-Za-z0-9]+} "[$memory getName] clock" _]
    set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins $clock_pins \
        -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] -buffer_name $name -net_name $name]
    set leaf [$block findInst [get_full_name $buffer]]

    # Every size of clock buffer on every candidate net, timed.
    set best ""
    foreach size $::env(CTS_BUFFERS) {
        $leaf swapMaster [[ord::get_db] findMaster $size]
        foreach candidate $candidates {
            lassign $candidate distance net
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $net
            estimate_parasitics -placement
            set error [expr {abs([get_property [lindex $clock_pins 0] arrival_max_rise] - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $size $net $distance]
            }
        }
    }
    lassign $best error size net distance
    $leaf swapMaster [[ord::get_db] findMaster $size]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    puts [format "clock tree: %s on a %s fed from %s, %.0f um away, %.1f ps off the mean of %.1f ps" [$memory getName] \
        $size [$net getName] [expr {$distance / double($microns)}] $error $target]
}
estimate_parasitics -placement

# TIMING REPAIR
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
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_cts -out_file $build/reports/cts.rpt
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_skew -hold >> $build/reports/cts_skew.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/reports/cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > $build/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
stage_figures cts
require_constrained "clock tree"

write_db $build/cts.odb
write_def $build/cts.def
