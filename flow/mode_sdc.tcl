source flow/load.tcl
read_db $build/final.odb

# The constraints of one mode, written out plain for the hand-off, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_SDC_OUT)
