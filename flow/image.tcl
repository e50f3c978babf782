set build build/$::env(LEVEL)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {$::env(LEVEL) eq $::env(TOP)} {
    read_lef build/$::env(PARTITION)/abstract/$::env(PARTITION_MODULE).lef
}
read_def $build/$stage.def

# Supply straps would hide the cells, and after placement signal wires too.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal [expr {$stage eq "final"}]] $build/$stage.png
