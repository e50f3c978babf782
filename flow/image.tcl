set build build/$::env(LEVEL)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {$::env(LEVEL) eq $::env(TOP)} {
    read_lef build/$::env(PARTITION)/abstract/$::env(PARTITION).lef
}
read_def $build/place.def

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $build/place.png
