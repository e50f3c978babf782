source flow/load.tcl
read_db $build/power_grid.odb
set block [ord::get_db_block]

# SCAN ENABLE
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it adds low, so shift would stop their
# clocks. They take scan_en like the instantiated ones.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                error "scan: the test enable of [$inst getName] is on [$net getName], neither scan_en nor a tie-off"
            }
        }
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}
puts "scan: $opened clock gates moved from a tie-off to scan_en"

# FLOP SWAP
# Neither master has the other's pins, so each flop is rebuilt as its scan twin under
# the same name, on the same nets. Flops with an asynchronous reset serve only the reset
# synchronizers and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}__scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        [$inst findITerm $pin] disconnect
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm VDD] connect [[$inst findITerm VDD] getNet]
    [$scan findITerm VSS] connect [[$inst findITerm VSS] getNet]
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

write_db $build/scan.odb
write_def $build/scan.def
