source flow/load.tcl
read_db $build/floorplan.odb
global_connect

source $::env(PDN_TCL)

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
if {$::env(LEVEL) eq $::env(TOP)} {
    check_power_grid -net VDD_ENH -floorplanning
}
write_db $build/power_grid.odb
write_def $build/power_grid.def
