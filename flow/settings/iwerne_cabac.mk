# SYNTHESIS
DESIGN_NAME := iwerne_cabac
SYNTH_BLACKBOXES := cabac_enh
# The parser's next-state path missed the core clock by 9% at the default effort once the
# bridge fix had moved the draw of cells. High effort met it by the layout estimate.
SYNTH_EFFORT := high
SDC_FILE := constraints/iwerne_cabac_func.sdc
SCAN_SDC_FILE := constraints/iwerne_cabac_scan_shift.sdc

# FLOORPLAN
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
IO_PLACER_H := M4 M6
IO_PLACER_V := M5
MACRO_ROWS_HALO := 1.08

# POWER GRID
PDN_TCL := flow/pdn_iwerne_cabac.tcl

# SCAN
SCAN_CHAINS := 20
SCAN_PLAN := fabric_clk:0 core_clk:1-13 u_enh:14-19

# PLACEMENT
PLACE_DENSITY := 0.60

# CLOCK TREE AND ROUTING
# Margins in ps, kept at every repair from the tree on.
SETUP_MARGIN := 0
HOLD_MARGIN := 5
# Hold repair may use the delay cells, which give more hold delay for each um2 than the
# buffers. Without them the mended RTL put both levels at 53.76% of the frozen core.
HOLD_CELLS := HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
# Detailed routing starts only from a global route within these slacks.
ROUTE_SETUP_FLOOR := -25
ROUTE_HOLD_FLOOR := -5
# Sign-off read 273.5 ps of slew at the partition's scan_en pin against its 271.9 ps, from a
# BUFx2 that also drives the partition's unbuffered scan_en wires, so the routed top gives
# the drivers of the held partition inputs a BUFx4 in an ECO stage.
ECO_STAGE := 1
ECO_HELD_PARTITION_PINS := scan_en test_mode
