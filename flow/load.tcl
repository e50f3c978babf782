set build build/$::env(LEVEL)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# Placement is timed at the slow corner alone. From the clock tree on, a stage sets corners to
# {SS FF} before this file, so that hold is repaired at the fast corner too. Timing views of
# each corner are written in sessions of their own.
if {![info exists corners]} {
    set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
proc read_corner_liberty {corner file} {
    if {[llength $::corners] > 1} {
        read_liberty -corner $corner $file
    } else {
        read_liberty $file
    }
}
foreach each $corners {
    foreach lib [concat $::env(${each}_LIBS) $::env(MACRO_LIBS)] {
        read_corner_liberty $each $lib
    }
}

# PARTITION VIEWS
if {$::env(LEVEL) eq $::env(TOP)} {
    set views build/$::env(PARTITION)/abstract
    read_lef $views/$::env(PARTITION_MODULE).lef
    foreach each $corners {
        read_corner_liberty $each $views/$::env(PARTITION_MODULE)_$each.lib
    }
}
