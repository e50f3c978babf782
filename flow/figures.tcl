# Slack of one check at one corner: the worst, the total over failing endpoints and their count.
proc corner_slack {delay corner} {
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends { set total [expr {$total + [get_property $end slack]}] }
    list $worst $total [llength $ends]
}

# Standard cell area without fillers and taps, and the utilization as sign-off counts it
# (cells, taps and macros over the core).
proc cell_area {} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set cells 0.0
    set others 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
            set others [expr {$others + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($microns * $microns)}]
    list $cells [expr {100.0 * ($cells + $others) / $core_area}]
}

# One line of figures for the stage's log and its row in the level's table. Extra
# pairs, such as overflow or router markers, go at the end of the row.
proc stage_figures {stage args} {
    lassign [corner_slack max SS] setup_worst setup_total setup_count
    lassign [corner_slack min FF] hold_worst hold_total hold_count
    lassign [cell_area] cells utilization
    set row [format "%s setup_SS_wns_ps %.1f setup_SS_tns_ps %.1f setup_SS_failing %d hold_FF_wns_ps %.1f\
        hold_FF_tns_ps %.1f hold_FF_failing %d cell_area_um2 %.0f utilization_pct %.1f" $stage \
        $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count $cells $utilization]
    foreach {name value} $args { append row " $name $value" }
    puts "figures: $row"
    file mkdir $::build/reports
    set file [open $::build/reports/figures_$stage.txt w]
    puts $file $row
    close $file
}

# Stops the stage on an endpoint that no constraint reaches, such as a memory pin whose
# clock was left open. Input ports that drive nothing count as endpoints here, and are
# left to the sign-off list of unread inputs.
proc require_constrained {stage} {
    with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
    set open {}
    set listed 0
    foreach line [split $report \n] {
        if {[string match "Warning: There are*unconstrained endpoints*" $line]} {
            set listed 1
        } elseif {$listed && [string match "  *" $line] && [[ord::get_db_block] findBTerm [string trim $line]] eq "NULL"} {
            lappend open [string trim $line]
        }
    }
    if {[llength $open]} {
        error "$stage: [llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
    }
}
