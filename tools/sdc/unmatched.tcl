read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(CELL_LIB)
read_verilog tests/cases/sdc_unmatched/unmatched.v
link_design unmatched
read_sdc tests/cases/sdc_unmatched/unmatched.sdc
