source flow/load.tcl
read_db $build/scan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
source $build/plan/regions.tcl

# The instance or port that drives a pin, looked for through buffers, inverters and clock gates.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [driver_of [lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]]
        }
        if {[regexp {^ICG} $master]} {
            return [driver_of [$inst findITerm CLK]]
        }
        return [$inst getName]
    }
    return ""
}

# The ports that a pin drives, looked for through buffers and inverters.
proc ports_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set inst [$other getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} { lappend found {*}[ports_of $pin] }
            }
        }
    }
    return $found
}

# Whether a pin's fan-in reaches a port of the pattern within so many cells.
proc fed_by {iterm pattern depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[string match $pattern [$bterm getName]]} { return 1 }
    }
    if {$depth == 0} { return 0 }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        foreach pin [[$other getInst] getITerms] {
            if {[$pin isInputSignal] && [fed_by $pin $pattern [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

proc microns_box {box} {
    lmap value $box { expr {round($value * $::microns)} }
}

# Worst setup slack and total negative slack of each clock, with a label for the log.
proc clock_slack {when} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $name] 0] slack]
        set total 0.0
        set ends [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        foreach end $ends { set total [expr {$total + [get_property $end slack]}] }
        puts [format "place: %s, %s WNS %.1f ps TNS %.1f ps over %d endpoints" $when $name $worst $total [llength $ends]]
    }
}

proc scan_flops {} {
    lmap inst [$::block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }
}

# The net on a flop's output, made if the netlist left it open.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    }
    $iterm getNet
}

proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $::block $port]
    }
    $bterm getNet
}

proc scan_link {from to} {
    [[$::block findInst $to] findITerm SI] connect [output_net [$::block findInst $from]]
}

proc scan_head {port to} {
    [[$::block findInst $to] findITerm SI] connect [port_net $port]
}

# The scan output's port buffer takes the chain's last net in place of its tie-off.
proc drive_port {source port} {
    set net [port_net $port]
    if {$net eq $source} return
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${port}_buffer"]
        if {$driver ne ""} {
            $driver disconnect
            if {[string match TIE* [[[$driver getInst] getMaster] getName]]} { odb::dbInst_destroy [$driver getInst] }
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm VDD] connect [$::block findNet VDD]
        [$buffer findITerm VSS] connect [$::block findNet VSS]
        set driver [$buffer findITerm Y]
    }
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    if {$old eq $source} return
    $input disconnect
    $input connect $source
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old
    }
}

proc scan_tail {from port} {
    drive_port [output_net [$::block findInst $from]] $port
}

# A partition's chain runs from the top's scan input to its own, and from its own scan
# output through the clamp to the top's.
proc scan_through {instance inner outer} {
    set block_in [[$::block findInst $instance] findITerm "scan_in\[$inner\]"]
    if {[$block_in getNet] ne [port_net "scan_in\[$outer\]"]} {
        $block_in disconnect
        $block_in connect [port_net "scan_in\[$outer\]"]
    }
    set block_out [[[$::block findInst $instance] findITerm "scan_out\[$inner\]"] getNet]
    set clamp [lindex [lmap iterm [$block_out getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set clamped [lindex [lmap iterm [$clamp getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
    drive_port $clamped "scan_out\[$outer\]"
}

# REFERENCE BUS STAGES
# Stage A stands at the west edge behind the bus inputs, stage B at the east edge before
# its outputs, so both port paths stay short and the crossing gets the whole cycle.
if {[info exists floorplan_stage_a]} {
    foreach stage {stage_a stage_b} {
        set region [odb::dbRegion_create $block $stage]
        odb::dbBox_create $region {*}[microns_box [set floorplan_$stage]]
        set group [odb::dbGroup_create $region $stage]
    }
    set members {stage_a 0 stage_b 0}
    foreach inst [scan_flops] {
        if {[fed_by [$inst findITerm D] ref_in_* 2]} {
            [$block findGroup stage_a] addInst $inst
            dict incr members stage_a
        } elseif {[lsearch -glob [ports_of [$inst findITerm QN]] ref_out_*] >= 0} {
            [$block findGroup stage_b] addInst $inst
            dict incr members stage_b
        }
    }
    puts "place: reference bus stages of [dict get $members stage_a] and [dict get $members stage_b] flops"

    # The band under the bus keeps room for its wires during global placement.
    set band [create_blockage -region $floorplan_band -max_density 40]
}

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -skip_io

# SCAN CHAINS
set facts [open $build/plan/flops.json w]
puts $facts "\["
set lines {}
foreach inst [scan_flops] {
    set box [$inst getBBox]
    set name [string map {\\ \\\\} [$inst getName]]
    set data [string map {\\ \\\\} [driver_of [$inst findITerm D]]]
    lappend lines "{\"name\": \"$name\", \"x\": [expr {[$box xCenter] / double($microns)}],\
        \"y\": [expr {[$box yCenter] / double($microns)}], \"clock\": \"[driver_of [$inst findITerm CLK]]\",\
        \"data\": \"$data\"}"
}
puts $facts [join $lines ",\n"]
puts $facts "\]"
close $facts
set ports [open $build/plan/scan_ports.json w]
set lines {}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend lines "\"[$bterm getName]\": \[[expr {[$box xCenter] / double($microns)}], [expr {[$box yCenter] / double($microns)}]\]"
}
puts $ports "{[join $lines {, }]}"
close $ports
puts [exec python3 flow/scan_stitch.py $build/plan/flops.json $build/plan/scan_ports.json \
    $::env(SCAN_PLAN) $::env(SCAN_CHAINS) $build/plan/chains.tcl]
source $build/plan/chains.tcl

# SWITCHED OUTPUTS
# Repair would give a buffer on a net from the partition to its clamp the switched supply,
# which has no rails outside the fence, so these nets are kept as synthesized.
if {$::env(LEVEL) eq $::env(TOP)} {
    set kept 0
    foreach iterm [[$block findInst u_enh] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        $net setDoNotTouch 1
        incr kept
    }
    puts "place: $kept nets from the partition's outputs kept unbuffered"
}

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -skip_initial_place
# Taps stand in the band, which legalization would count against the blockage.
if {[info exists band]} {
    odb::dbBlockage_destroy $band
}
estimate_parasitics -placement
buffer_ports
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement
estimate_parasitics -placement
file mkdir $build/reports
clock_slack "global placement"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/reports/place_global_setup.rpt

# SETUP REPAIR
# Late paths are sized and buffered with the logic kept as synthesized, so the proofs
# against the RTL stay register to register.
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement

# REPORTS
# Utilization counts the cells and memories of both levels over the top's core.
set cells 0.0
set memories 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
    if {[$master getName] eq $::env(PARTITION_MODULE)} continue
    if {[$master isBlock]} {
        set memories [expr {$memories + $area}]
    } elseif {![$master isFiller]} {
        set cells [expr {$cells + $area}]
    }
}
set area_file [open $build/reports/place_area.txt w]
puts $area_file "$cells $memories"
close $area_file
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($microns * $microns)}]
if {$::env(LEVEL) eq $::env(TOP)} {
    set area_file [open build/$::env(PARTITION)/reports/place_area.txt]
    lassign [read $area_file] partition_cells partition_memories
    close $area_file
    set cells [expr {$cells + $partition_cells}]
    set memories [expr {$memories + $partition_memories}]
}
puts [format "place: cells %.0f um2, memories %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $memories $core_area [expr {100.0 * ($cells + $memories) / $core_area}]]
report_design_area
clock_slack "placement"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
check_setup -verbose > $build/reports/place_check_setup.rpt
check_placement -verbose
if {$::env(PLACE_REPORTS_TCL) ne ""} {
    source $::env(PLACE_REPORTS_TCL)
}

# CHECKS
# The stage fails on an unconstrained endpoint or a supply pin left off its net.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[string match *Warning* $unconstrained]} {
    puts $unconstrained
    error "place: unconstrained endpoints"
}
global_connect
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "place: [llength $floating] supply pins on no net, such as [lrange $floating 0 4]"
}

write_db $build/place.odb
write_def $build/place.def
# The netlist leaves out the taps, which hold no logic and have no timing view.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $build/place.v
