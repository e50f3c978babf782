# SYNTHESIS
DESIGN_NAME := cabac_enh
SYNTH_BLACKBOXES :=
SYNTH_EFFORT := medium
SDC_FILE := constraints/cabac_enh_func.sdc
SCAN_SDC_FILE := constraints/cabac_enh_scan_shift.sdc

# FLOORPLAN
# The outline follows from the top's, whose north half the partition takes.
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
IO_PLACER_H := M4
IO_PLACER_V := M5
MACRO_ROWS_HALO := 1.08

# POWER GRID
PDN_TCL := flow/pdn_cabac_enh.tcl

# SCAN
SCAN_CHAINS := 6
SCAN_PLAN := core_clk:0-5

# PLACEMENT
PLACE_DENSITY := 0.60

# CLOCK TREE AND ROUTING
# Margins in ps, kept at every repair from the tree on.
# Hold inside the block reads 4 to 6 ps worse in flat timing than alone, hence its 10 ps.
SETUP_MARGIN := 0
HOLD_MARGIN := 10
# Hold repair may use the delay cells, which give more hold delay for each um2 than the
# buffers. Without them the mended RTL put both levels at 53.76% of the frozen core.
HOLD_CELLS := HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
# Detailed routing starts only from a global route within these slacks.
ROUTE_SETUP_FLOOR := -25
ROUTE_HOLD_FLOOR := -5
