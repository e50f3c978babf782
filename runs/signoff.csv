name,figure,value
cabac_enh,bench_cycles_per_kbin,1252
cabac_enh,bench_peak_end_ns,13248
cabac_enh,bench_peak_start_ns,8109
cabac_enh,cell_area_um2,3476.53
cabac_enh,core_area_um2,9833.22
cabac_enh,die_area_um2,10387.5
cabac_enh,excepted_endpoints,0
cabac_enh,exceptions,4
cabac_enh,hold_slack_ns,0.010055
cabac_enh,period_ns,1.122
cabac_enh,power_mw,22.0458
cabac_enh,setup_slack_ns,0.041049
cabac_enh,synth_cells,20698
cabac_enh,timed_endpoints,15908
cabac_enh,wire_length_um,166089
