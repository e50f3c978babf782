source constraints/iwerne_cabac_x4_func.sdc

# ENHANCEMENT DOMAIN OFF
# The clamps are closed and the domain is held in reset while its rail is off.
set_case_analysis 1 [get_ports enh_iso_en]
set_case_analysis 0 [get_ports enh_rst_n]
