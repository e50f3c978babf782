# DOMAINS
# u_enh holds engines 2 and 3, both inter-layer stores and their controllers.
create_power_domain PD_TOP -include_scope
create_power_domain PD_ENH -elements {u_enh}

# SUPPLIES
create_supply_port VDD
create_supply_port VDD_ENH
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_ENH
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_ENH -ports {VDD_ENH}
connect_supply_net VSS -ports {VSS}

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_ENH -primary_power_net VDD_ENH -primary_ground_net VSS

# ISOLATION
# The clamps are already in the RTL, one AND cell per output bit of u_enh,
# on VDD outside the partition. enh_clamp_n is enh_iso_en AND NOT test_mode,
# inverted, so no cell is to be inserted for this strategy.
set_isolation iso_enh_outputs -domain PD_ENH \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_signal enh_clamp_n \
    -isolation_sense low \
    -location parent \
    -isolation_power_net VDD \
    -isolation_ground_net VSS

# Timing repair may resize a clamp or move it to the LVT cell of the same function.
use_interface_cell iso_enh_and -domain PD_ENH -strategy {iso_enh_outputs} \
    -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R \
                AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L}

# POWER STATES
add_port_state VDD -state {ON 0.7}
add_port_state VDD_ENH -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst pst_cabac -supplies {VDD VDD_ENH VSS}
add_pst_state all_on -pst pst_cabac -state {ON ON GND}
add_pst_state enh_off -pst pst_cabac -state {ON OFF GND}
