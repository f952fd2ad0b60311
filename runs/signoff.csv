name,figure,value
ebro_gdm,bench_cycles,14628
ebro_gdm,bench_sustained_from_ns,1.42526e+06
ebro_gdm,bench_sustained_to_ns,1.55571e+06
ebro_gdm,bench_sweep_cycles,2048
ebro_gdm,cell_area_um2,330858
ebro_gdm,core_area_um2,5.2861e+06
ebro_gdm,die_area_um2,5.2861e+06
ebro_gdm,excepted_endpoints,1150
ebro_gdm,exceptions,10
ebro_gdm,hold_slack_ns,0.030077
ebro_gdm,max_delays_ns,58.68
ebro_gdm,period_ns,8.68
ebro_gdm,power_mw,63.3484
ebro_gdm,setup_slack_ns,0.854606
ebro_gdm,synth_cells,12448
ebro_gdm,timed_endpoints,26539
ebro_gdm,wire_length_um,1.64253e+06
ebro_gdm_125,bench_cycles,14628
ebro_gdm_125,bench_sustained_from_ns,1.31366e+06
ebro_gdm_125,bench_sustained_to_ns,1.43388e+06
ebro_gdm_125,bench_sweep_cycles,2048
ebro_gdm_125,cell_area_um2,330901
ebro_gdm_125,core_area_um2,5.2861e+06
ebro_gdm_125,die_area_um2,5.2861e+06
ebro_gdm_125,excepted_endpoints,1150
ebro_gdm_125,exceptions,10
ebro_gdm_125,hold_slack_ns,0.030159
ebro_gdm_125,max_delays_ns,58
ebro_gdm_125,period_ns,8
ebro_gdm_125,power_mw,68.725
ebro_gdm_125,setup_slack_ns,0.174605
ebro_gdm_125,synth_cells,12448
ebro_gdm_125,timed_endpoints,26539
ebro_gdm_125,wire_length_um,1.64255e+06
gdm_core,bench_cycles,14628
gdm_core,bench_sustained_from_ns,1.42526e+06
gdm_core,bench_sustained_to_ns,1.55571e+06
gdm_core,bench_sweep_cycles,2048
gdm_core,cell_area_um2,302551
gdm_core,core_area_um2,1.02008e+06
gdm_core,die_area_um2,1.02008e+06
gdm_core,excepted_endpoints,0
gdm_core,exceptions,2
gdm_core,hold_slack_ns,0.079631
gdm_core,period_ns,8.68
gdm_core,power_mw,13.4193
gdm_core,setup_slack_ns,1.07919
gdm_core,synth_cells,14804
gdm_core,timed_endpoints,23152
gdm_core,wire_length_um,977523
gdm_core_125,bench_cycles,14628
gdm_core_125,bench_sustained_from_ns,1.31366e+06
gdm_core_125,bench_sustained_to_ns,1.43388e+06
gdm_core_125,bench_sweep_cycles,2048
gdm_core_125,cell_area_um2,302551
gdm_core_125,core_area_um2,1.02008e+06
gdm_core_125,die_area_um2,1.02008e+06
gdm_core_125,excepted_endpoints,0
gdm_core_125,exceptions,2
gdm_core_125,hold_slack_ns,0.079631
gdm_core_125,period_ns,8
gdm_core_125,power_mw,14.5597
gdm_core_125,setup_slack_ns,0.583134
gdm_core_125,synth_cells,14804
gdm_core_125,timed_endpoints,23152
gdm_core_125,wire_length_um,977523
