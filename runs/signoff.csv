name,figure,value
cabac_enh,bench_cycles_per_kbin,1263
cabac_enh,bench_peak_end_ns,20756
cabac_enh,bench_peak_start_ns,15639
cabac_enh,bench_se_switch_cycles_max,4
cabac_enh,cell_area_um2,3498.68
cabac_enh,core_area_um2,9833.22
cabac_enh,die_area_um2,10387.5
cabac_enh,excepted_endpoints,0
cabac_enh,exceptions,4
cabac_enh,hold_slack_ns,0.009707
cabac_enh,period_ns,1.122
cabac_enh,power_mw,22.1919
cabac_enh,setup_slack_ns,0.044056
cabac_enh,synth_cells,21274
cabac_enh,timed_endpoints,15980
cabac_enh,wire_length_um,178521
cabac_enh_x4,bench_cycles_per_kbin,1263
cabac_enh_x4,bench_peak_end_ns,20756
cabac_enh_x4,bench_peak_start_ns,15639
cabac_enh_x4,bench_se_switch_cycles_max,4
cabac_enh_x4,cell_area_um2,6833.62
cabac_enh_x4,core_area_um2,19046.8
cabac_enh_x4,die_area_um2,19748.6
cabac_enh_x4,excepted_endpoints,0
cabac_enh_x4,exceptions,4
cabac_enh_x4,hold_slack_ns,0.013047
cabac_enh_x4,period_ns,1.122
cabac_enh_x4,power_mw,43.0952
cabac_enh_x4,setup_slack_ns,0.011348
cabac_enh_x4,synth_cells,40732
cabac_enh_x4,timed_endpoints,31438
cabac_enh_x4,wire_length_um,309345
iwerne_cabac,bench_cycles_per_kbin,1263
iwerne_cabac,bench_peak_end_ns,21241
iwerne_cabac,bench_peak_start_ns,16295
iwerne_cabac,bench_se_switch_cycles_max,4
iwerne_cabac,cell_area_um2,7435.36
iwerne_cabac,core_area_um2,16936.1
iwerne_cabac,die_area_um2,29040.6
iwerne_cabac,excepted_endpoints,1996
iwerne_cabac,exceptions,27
iwerne_cabac,hold_slack_ns,0.011075
iwerne_cabac,max_delays_ns,13.622
iwerne_cabac,period_ns,1.122
iwerne_cabac,power_mw,60.9718
iwerne_cabac,setup_slack_ns,0.024572
iwerne_cabac,synth_cells,40742
iwerne_cabac,timed_endpoints,59383
iwerne_cabac,wire_length_um,362490
iwerne_cabac_x4,bench_cycles_per_kbin,1250
iwerne_cabac_x4,bench_peak_end_ns,13161
iwerne_cabac_x4,bench_peak_start_ns,8445
iwerne_cabac_x4,bench_se_switch_cycles_max,4
iwerne_cabac_x4,cell_area_um2,8176.2
iwerne_cabac_x4,core_area_um2,18414.2
iwerne_cabac_x4,die_area_um2,40187.6
iwerne_cabac_x4,excepted_endpoints,2506
iwerne_cabac_x4,exceptions,27
iwerne_cabac_x4,hold_slack_ns,0.008427
iwerne_cabac_x4,max_delays_ns,13.622
iwerne_cabac_x4,period_ns,1.122
iwerne_cabac_x4,power_mw,83.6394
iwerne_cabac_x4,setup_slack_ns,0.034747
iwerne_cabac_x4,synth_cells,43660
iwerne_cabac_x4,timed_endpoints,65423
iwerne_cabac_x4,wire_length_um,408157
