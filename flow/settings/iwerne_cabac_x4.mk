# SYNTHESIS
DESIGN_NAME := iwerne_cabac
RTL_DEFINES := CABAC_ENGINES=4
SYNTH_BLACKBOXES := cabac_enh
# Maximum effort, which also builds at high and medium effort and keeps the best. At high
# effort the high build of the mended parser lost to the medium one, 4.2% short of the core
# clock and 3,200 cells larger than the RTL before.
SYNTH_EFFORT := max
# The area goal. With the refused-start mend the balanced build routed the levels' cells and
# memories at 53.61% of the frozen core, over the band round the specification's 53%; the
# area build, though larger by its estimate, routed at 53.47% with setup +20 ps.
SYNTH_GOAL := area
SDC_FILE := constraints/iwerne_cabac_x4_func.sdc
SCAN_SDC_FILE := constraints/iwerne_cabac_x4_scan_shift.sdc

# FLOORPLAN
UPF_FILE := upf/iwerne_cabac_x4.upf
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
IO_PLACER_H := M4 M6
IO_PLACER_V := M5
MACRO_ROWS_HALO := 1.08

# POWER GRID
PDN_TCL := flow/pdn_iwerne_cabac.tcl

# SCAN
# The always-on chains stay as at three engines, and the partition's twelve pass through.
SCAN_CHAINS := 26
SCAN_PLAN := fabric_clk:0 core_clk:1-13 u_enh:14-25

# PLACEMENT
PLACE_DENSITY := 0.60

# CLOCK TREE AND ROUTING
# Margins in ps, kept at every repair from the tree on.
SETUP_MARGIN := 0
HOLD_MARGIN := 5
# Hold repair may use the delay cells. The fixes of run 16 put the cells and memories of both
# levels at 53.62% of the frozen core, over the 53% of the specification; delay cells give
# hold repair more delay for each um2 than the buffers.
HOLD_CELLS := HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
# Detailed routing starts only from a global route within these slacks.
ROUTE_SETUP_FLOOR := -25
ROUTE_HOLD_FLOOR := -5
# Sign-off read 330 ps of slew on the scan enable net at the partition's scan_en and at the
# packer's clock gates, from a BUFx2 that also drives the partition's unbuffered scan_en
# wires, so the routed top gives the drivers of the held partition inputs a BUFx4.
ECO_STAGE := 1
ECO_HELD_PARTITION_PINS := scan_en test_mode
