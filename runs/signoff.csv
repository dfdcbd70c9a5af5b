name,figure,value
leeboard_tr,bench_relock_cycles,1400
leeboard_tr,bench_samples_per_cycle,10
leeboard_tr,bench_wake_cycles,22
leeboard_tr,cell_area_um2,6277.11
leeboard_tr,cell_power_mw,17.1153
leeboard_tr,core_area_um2,26021.6
leeboard_tr,die_area_um2,26729.1
leeboard_tr,excepted_endpoints,1420
leeboard_tr,exceptions,20
leeboard_tr,hold_slack_ns,0.007811
leeboard_tr,max_delays_ns,10.8888
leeboard_tr,period_ns,0.8888
leeboard_tr,power_mw,77.2659
leeboard_tr,setup_slack_ns,0.021923
leeboard_tr,synth_cells,53076
leeboard_tr,timed_endpoints,20228
leeboard_tr,wire_length_um,356592
leeboard_tr-scan_eco,bench_relock_cycles,1300
leeboard_tr-scan_eco,bench_samples_per_cycle,10
leeboard_tr-scan_eco,bench_wake_cycles,11
leeboard_tr-scan_eco,cell_area_um2,7054.98
leeboard_tr-scan_eco,core_area_um2,26021.6
leeboard_tr-scan_eco,die_area_um2,26729.1
leeboard_tr-scan_eco,excepted_endpoints,1452
leeboard_tr-scan_eco,exceptions,20
leeboard_tr-scan_eco,hold_slack_ns,0.004397
leeboard_tr-scan_eco,max_delays_ns,10.8888
leeboard_tr-scan_eco,period_ns,0.8888
leeboard_tr-scan_eco,power_mw,79.404
leeboard_tr-scan_eco,setup_slack_ns,0.012922
leeboard_tr-scan_eco,synth_cells,53534
leeboard_tr-scan_eco,timed_endpoints,20000
leeboard_tr-scan_eco,wire_length_um,358946
leeboard_tr6,bench_relock_cycles,2000
leeboard_tr6,bench_samples_per_cycle,10
leeboard_tr6,bench_wake_cycles,22
leeboard_tr6,cell_area_um2,9676.94
leeboard_tr6,core_area_um2,43554.4
leeboard_tr6,die_area_um2,44468.4
leeboard_tr6,excepted_endpoints,1564
leeboard_tr6,exceptions,20
leeboard_tr6,hold_slack_ns,0.00863
leeboard_tr6,max_delays_ns,10.8888
leeboard_tr6,period_ns,0.8888
leeboard_tr6,power_mw,69.1534
leeboard_tr6,setup_slack_ns,0.013253
leeboard_tr6,synth_cells,83724
leeboard_tr6,timed_endpoints,29722
leeboard_tr6,wire_length_um,642607
