source flow/load.tcl
read_db $build/final.odb

# The views carry no port drivers and no derates, since the top applies its own to the
# block as to any cell. The clocks are propagated through the routed tree.
set timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_timing_derate
read_spef $build/final.spef

file mkdir $build/abstract
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $build/abstract/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$::env(DESIGN_NAME).lef
}
