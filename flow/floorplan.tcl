source flow/load.tcl
read_verilog $build/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# POWER INTENT
# The partition's VDD pin takes the switched rail and every other cell the always-on one.
set always_on {.*}
if {$::env(LEVEL) eq $::env(TOP)} {
    read_upf -file $::env(UPF_FILE)
    set always_on {^(?!u_enh$).*}
    add_global_connection -net VDD_ENH -inst_pattern {^u_enh$} -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -inst_pattern $always_on -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# FACTS FOR THE PLANNER
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set macros {}
set sizes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set width [expr {[$master getWidth] / double($microns)}]
    set height [expr {[$master getHeight] / double($microns)}]
    set name [string map {\\ \\\\} [$inst getName]]
    lappend macros "{\"name\": \"$name\", \"master\": \"[$master getName]\", \"width\": $width, \"height\": $height}"
}
foreach name {fakeram_256x64 fakeregfile_128x64} {
    set master [[ord::get_db] findMaster $name]
    lappend sizes "\"$name\": \[[expr {[$master getWidth] / double($microns)}], [expr {[$master getHeight] / double($microns)}]\]"
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports "{\"name\": \"[$bterm getName]\", \"direction\": \"[string tolower [$bterm getIoType]]\"}"
}
set areas {}
foreach level [list $::env(PARTITION) $::env(TOP)] {
    set file [open build/$level/synth_area.json]
    lappend areas "\"$level\": [read $file]"
    close $file
}
file mkdir $build/plan
set facts [open $build/plan/facts.json w]
puts $facts "{\"level\": \"$::env(LEVEL)\", \"partition\": \"$::env(PARTITION)\", \"partition_module\": \"$::env(PARTITION_MODULE)\","
puts $facts " \"utilization\": $::env(CORE_UTILIZATION), \"aspect\": $::env(CORE_ASPECT), \"core_size\": \"$::env(CORE_SIZE)\",\
    \"fence_share\": \"$::env(FENCE_SHARE)\","
puts $facts " \"areas\": {[join $areas {, }]},"
puts $facts " \"macro_sizes\": {[join $sizes {, }]},"
puts $facts " \"macros\": \[[join $macros {, }]\],"
puts $facts " \"ports\": \[[join $ports {, }]\]}"
close $facts
puts [exec python3 flow/floorplan.py $build/plan/facts.json $build/plan]

# OUTLINE AND TRACKS
source $build/plan/outline.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACROS AND PINS
source $build/plan/macros.tcl
source $build/plan/pins.tcl

# MACRO CHECK
# Every macro must lie inside the core and clear of the others.
set core [$block getCoreArea]
set placed [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# TAPS
# Row pieces under 5 um between macros would get no tap, so they are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO) -row_min_width 5

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
