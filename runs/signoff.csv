name,figure,value
piu,bench_cycles_per_4_samples,1404
piu,cell_area_um2,4051.68
piu,core_area_um2,115839
piu,die_area_um2,116382
piu,excepted_endpoints,891
piu,exceptions,13
piu,hold_slack_ns,0.009639
piu,max_delays_ns,10.8889
piu,period_ns,0.88888
piu,power_mw,116.407
piu,setup_slack_ns,0.008952
piu,synth_cells,19510
piu,timed_endpoints,23692
piu,wire_length_um,386033
piu_eco,bench_cycles_per_4_samples,1404
piu_eco,cell_area_um2,4051.68
piu_eco,core_area_um2,115839
piu_eco,die_area_um2,116382
piu_eco,eco_top_changed_cells,0
piu_eco,excepted_endpoints,891
piu_eco,exceptions,13
piu_eco,hold_slack_ns,0.009639
piu_eco,max_delays_ns,10.8889
piu_eco,period_ns,0.88888
piu_eco,power_mw,116.43
piu_eco,setup_slack_ns,0.008952
piu_eco,synth_cells,19510
piu_eco,timed_endpoints,23692
piu_eco,wire_length_um,386033
piu_metal_eco,bench_cycles_per_4_samples,1404
piu_metal_eco,cell_area_um2,4051.68
piu_metal_eco,core_area_um2,115839
piu_metal_eco,die_area_um2,116382
piu_metal_eco,eco_top_changed_cells,0
piu_metal_eco,excepted_endpoints,891
piu_metal_eco,exceptions,13
piu_metal_eco,hold_slack_ns,0.009639
piu_metal_eco,max_delays_ns,10.8889
piu_metal_eco,period_ns,0.88888
piu_metal_eco,power_mw,116.431
piu_metal_eco,setup_slack_ns,0.008952
piu_metal_eco,synth_cells,19510
piu_metal_eco,timed_endpoints,23692
piu_metal_eco,wire_length_um,386033
piu_part,bench_cycles_per_4_samples,1404
piu_part,cell_area_um2,5175.1
piu_part,core_area_um2,15712.1
piu_part,die_area_um2,15889.2
piu_part,excepted_endpoints,0
piu_part,exceptions,4
piu_part,hold_slack_ns,0.010031
piu_part,period_ns,0.88888
piu_part,power_mw,25.0179
piu_part,setup_slack_ns,0.030855
piu_part,synth_cells,34810
piu_part,timed_endpoints,18276
piu_part,wire_length_um,189228
piu_part_1250,bench_cycles_per_4_samples,1404
piu_part_1250,cell_area_um2,5191.18
piu_part_1250,core_area_um2,15712.1
piu_part_1250,die_area_um2,15889.2
piu_part_1250,excepted_endpoints,0
piu_part_1250,exceptions,4
piu_part_1250,hold_slack_ns,0.009818
piu_part_1250,period_ns,0.8
piu_part_1250,power_mw,27.5303
piu_part_1250,setup_slack_ns,0.007149
piu_part_1250,synth_cells,34801
piu_part_1250,timed_endpoints,18276
piu_part_1250,wire_length_um,191044
piu_part_eco,bench_cycles_per_4_samples,1404
piu_part_eco,cell_area_um2,5173.9
piu_part_eco,core_area_um2,15712.1
piu_part_eco,die_area_um2,15889.2
piu_part_eco,eco_changed_cells_pct,0.473958
piu_part_eco,excepted_endpoints,0
piu_part_eco,exceptions,4
piu_part_eco,hold_slack_ns,0.010031
piu_part_eco,period_ns,0.88888
piu_part_eco,power_mw,25.0238
piu_part_eco,setup_slack_ns,0.030855
piu_part_eco,synth_cells,34808
piu_part_eco,timed_endpoints,18276
piu_part_eco,wire_length_um,190150
piu_part_metal_eco,bench_cycles_per_4_samples,1404
piu_part_metal_eco,cell_area_um2,5173.9
piu_part_metal_eco,core_area_um2,15712.1
piu_part_metal_eco,die_area_um2,15889.2
piu_part_metal_eco,eco_changed_cells,0
piu_part_metal_eco,excepted_endpoints,0
piu_part_metal_eco,exceptions,4
piu_part_metal_eco,hold_slack_ns,0.010031
piu_part_metal_eco,period_ns,0.88888
piu_part_metal_eco,power_mw,25.0239
piu_part_metal_eco,setup_slack_ns,0.030855
piu_part_metal_eco,synth_cells,34801
piu_part_metal_eco,timed_endpoints,18276
piu_part_metal_eco,wire_length_um,190154
