# SYNTHESIS
DESIGN_NAME := cabac_enh
RTL_DEFINES := CABAC_ENGINES=4
SYNTH_BLACKBOXES :=
SYNTH_EFFORT := medium
SDC_FILE := constraints/cabac_enh_x4_func.sdc
SCAN_SDC_FILE := constraints/cabac_enh_x4_scan_shift.sdc

# FLOORPLAN
# The outline follows from the top's, whose north band the partition takes.
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
IO_PLACER_H := M4
IO_PLACER_V := M5
MACRO_ROWS_HALO := 1.08

# POWER GRID
PDN_TCL := flow/pdn_cabac_enh.tcl

# SCAN
# Six chains for each of the two enhancement engines.
SCAN_CHAINS := 12
SCAN_PLAN := core_clk:0-11

# PLACEMENT
PLACE_DENSITY := 0.60

# CLOCK TREE AND ROUTING
# Margins in ps, kept at every repair from the tree on, as at three engines.
SETUP_MARGIN := 0
HOLD_MARGIN := 10
# Hold repair may use the delay cells. The fixes of run 16 put the cells and memories of both
# levels at 53.62% of the frozen core, over the 53% of the specification; delay cells give
# hold repair more delay for each um2 than the buffers.
HOLD_CELLS := HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
# Detailed routing starts only from a global route within these slacks.
ROUTE_SETUP_FLOOR := -25
ROUTE_HOLD_FLOOR := -5
# Detailed routing left hold at FF 2.4 ps over by the flow's count, short of the margin,
# and 4.2 ps under at sign-off from scan_in[10], so hold is mended in an ECO stage.
ECO_STAGE := 1
