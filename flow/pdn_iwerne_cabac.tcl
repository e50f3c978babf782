# SUPPLIES
# The partition's VDD pin takes the switched rail. VSS is shared by both.
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_ENH

# ALWAYS-ON STANDARD CELLS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
# M8 and M9 carry the whole block's current to bumps 50 um apart on a thin M9. A pitch of
# 6 um for each pair, half the 12 um of the first grid, halves their resistance. Straps
# wider than 2 um are not allowed.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION
define_pdn_grid -name fence -voltage_domains CORE -macro -instances u_enh -grid_over_boundary
add_pdn_stripe -grid fence -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0 -nets {VDD_ENH VSS}
add_pdn_stripe -grid fence -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0 -nets {VDD_ENH VSS}
add_pdn_connect -grid fence -layers {M7 M8}
add_pdn_connect -grid fence -layers {M8 M9} -cut_pitch {0.114 0.114}

# MEMORIES
# Each memory draws 2 to 3 mW through its M4 bars. M5 straps at a third and M6 straps at half
# the core's pitch cross them, which took the drop at the memories of the south corners from
# 17 to 15 mV.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -nets {VDD VSS}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# SHARED GROUND
# The generator builds the fence's grid apart from the core's and leaves a gap between
# them, so each M9 VSS strap over the fence is joined to the core strap in line with it.
set block [ord::get_db_block]
set vss [$block findNet VSS]
set m9 [[$block getTech] findLayer M9]
set fence_bottom [[[$block findInst u_enh] getBBox] yMin]
set core_tops {}
set fence_bottoms {}
foreach box [[lindex [$vss getSWires] 0] getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
    set key "[$box xMin] [$box xMax]"
    if {[$box yMin] < $fence_bottom} {
        dict set core_tops $key [$box yMax]
    } else {
        dict set fence_bottoms $key [$box yMin]
    }
}
set joined 0
dict for {key bottom} $fence_bottoms {
    if {![dict exists $core_tops $key]} continue
    lassign $key x0 x1
    odb::dbSBox_create [lindex [$vss getSWires] 0] $m9 $x0 [dict get $core_tops $key] $x1 $bottom STRIPE
    incr joined
}
puts "power grid: $joined M9 VSS straps joined across the fence edge"

# SWITCHED RAIL PINS
# The fence's grid makes no pins of its own, so its M9 straps become the VDD_ENH pins.
set vdd_enh [$block findNet VDD_ENH]
set bterm [$block findBTerm VDD_ENH]
if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $vdd_enh VDD_ENH]
}
$bterm setSigType POWER
$bterm setIoType INOUT
$bterm setSpecial
foreach box [[lindex [$vdd_enh getSWires] 0] getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
}

# The fence's VSS straps carry the ground bumps of the fence's row, so they are VSS pins too.
set vss_pins 0
foreach box [[lindex [$vss getSWires] 0] getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box yMin] < $fence_bottom} continue
    set pin [odb::dbBPin_create [$block findBTerm VSS]]
    odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr vss_pins
}
puts "power grid: $vss_pins VSS pins over the fence"

# BUMP FEED POINTS
# Each rail has its bumps 50 um apart. Supply and ground bumps alternate 25 um apart along
# rows 50 um apart, and swap places from row to row, so that both ends of each row reach
# both rails. One row runs through the middle of the fence, where the supply bumps are
# VDD_ENH. Sign-off takes each bump as points every 2 um along the M9 straps of its net
# under its 16 um pad. They are written as a [power] table that the sign-off configuration
# includes.
set bump_pitch 50.0
set pad 16.0
set step 2.0
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($microns)}]
set fence [[$block findInst u_enh] getBBox]
set fence_bottom [expr {[$fence yMin] / double($microns)}]
set across [expr {int(($width - $pad) / ($bump_pitch / 2))}]
set first_x [expr {($width - $across * $bump_pitch / 2) / 2}]
set sources {}
set row 0
for {set y [expr {([$fence yMin] + [$fence yMax]) / 2.0 / $microns}]} {$y >= $pad / 2} {set y [expr {$y - $bump_pitch}]} {
    set supply [expr {$y > $fence_bottom ? "VDD_ENH" : "VDD"}]
    for {set index 0} {$index <= $across} {incr index} {
        set x [expr {$first_x + $index * $bump_pitch / 2}]
        set net [expr {($index + $row) % 2 ? "VSS" : $supply}]
        set points {}
        set straps [concat {*}[lmap swire [[$block findNet $net] getSWires] { $swire getWires }]]
        foreach box $straps {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
            set low [expr {max($y - $pad / 2, [$box yMin] / double($microns))}]
            set high [expr {min($y + $pad / 2, [$box yMax] / double($microns))}]
            if {abs($strap_x - $x) > $pad / 2 || $low >= $high} continue
            for {set point $low} {$point <= $high} {set point [expr {$point + $step}]} {
                lappend points [format {["M9", %.3f, %.3f]} $strap_x $point]
            }
        }
        if {![llength $points]} {
            error [format "power grid: the %s bump at %.1f %.1f um lies over no M9 strap of its net" $net $x $y]
        }
        dict lappend sources $net {*}$points
    }
    incr row
}
set file [open build/$::env(LEVEL)/power_sources.toml w]
puts $file "\[power\]"
dict for {net points} $sources {
    puts $file "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "power grid: [llength $points] feed points on $net"
}
close $file
