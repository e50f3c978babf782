set build build/$::env(LEVEL)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# Setup is judged at the slow corner. Timing views of other corners are written in sessions of their own.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# PARTITION VIEWS
if {$::env(LEVEL) eq $::env(TOP)} {
    set views build/$::env(PARTITION)/abstract
    read_lef $views/$::env(PARTITION).lef
    read_liberty $views/$::env(PARTITION)_$corner.lib
}
