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
iwerne_cabac,bench_cycles_per_kbin,1252
iwerne_cabac,bench_peak_end_ns,13248
iwerne_cabac,bench_peak_start_ns,8109
iwerne_cabac,cell_area_um2,7637.91
iwerne_cabac,core_area_um2,17387.8
iwerne_cabac,die_area_um2,29501.5
iwerne_cabac,excepted_endpoints,8650
iwerne_cabac,exceptions,19
iwerne_cabac,hold_slack_ns,0.007712
iwerne_cabac,max_delays_ns,13.622
iwerne_cabac,period_ns,1.122
iwerne_cabac,power_mw,38.666
iwerne_cabac,setup_slack_ns,0.028692
iwerne_cabac,synth_cells,42433
iwerne_cabac,timed_endpoints,59340
iwerne_cabac,wire_length_um,365280
