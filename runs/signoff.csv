name,figure,value
piu,bench_cycles_per_4_samples,1404
piu,cell_area_um2,3953.83
piu,core_area_um2,115839
piu,die_area_um2,116382
piu,excepted_endpoints,889
piu,exceptions,13
piu,hold_slack_ns,0.009177
piu,max_delays_ns,10.8889
piu,period_ns,0.88888
piu,power_mw,162.695
piu,setup_slack_ns,0.018064
piu,synth_cells,19893
piu,timed_endpoints,23688
piu,wire_length_um,429281
piu_eco,bench_cycles_per_4_samples,1404
piu_eco,cell_area_um2,3953.83
piu_eco,core_area_um2,115839
piu_eco,die_area_um2,116382
piu_eco,eco_top_changed_cells,0
piu_eco,excepted_endpoints,889
piu_eco,exceptions,13
piu_eco,hold_slack_ns,0.009177
piu_eco,max_delays_ns,10.8889
piu_eco,period_ns,0.88888
piu_eco,power_mw,162.719
piu_eco,setup_slack_ns,0.018064
piu_eco,synth_cells,19893
piu_eco,timed_endpoints,23688
piu_eco,wire_length_um,429281
piu_part,bench_cycles_per_4_samples,1404
piu_part,cell_area_um2,7269.78
piu_part,core_area_um2,19777.5
piu_part,die_area_um2,19971.8
piu_part,excepted_endpoints,0
piu_part,exceptions,4
piu_part,hold_slack_ns,0.009877
piu_part,period_ns,0.88888
piu_part,power_mw,35.2078
piu_part,setup_slack_ns,0.009076
piu_part,synth_cells,47849
piu_part,timed_endpoints,23288
piu_part,wire_length_um,254709
piu_part_eco,bench_cycles_per_4_samples,1404
piu_part_eco,cell_area_um2,7268.1
piu_part_eco,core_area_um2,19777.5
piu_part_eco,die_area_um2,19971.8
piu_part_eco,eco_changed_cells_pct,0.347672
piu_part_eco,excepted_endpoints,0
piu_part_eco,exceptions,4
piu_part_eco,hold_slack_ns,0.009877
piu_part_eco,period_ns,0.88888
piu_part_eco,power_mw,35.2139
piu_part_eco,setup_slack_ns,0.009081
piu_part_eco,synth_cells,47847
piu_part_eco,timed_endpoints,23288
piu_part_eco,wire_length_um,255890
