source flow/load.tcl
read_db $build/place.odb

# The views carry no port drivers and no derates, since the top applies its own to the
# block as to any cell.
set timing_view 1
read_sdc $::env(SDC_FILE)
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $build/abstract
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $build/abstract/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$::env(DESIGN_NAME).lef
}
