name,figure,value
piu,bench_cycles_per_4_samples,1404
piu,cell_area_um2,3957.2
piu,core_area_um2,115839
piu,die_area_um2,116382
piu,excepted_endpoints,889
piu,exceptions,13
piu,hold_slack_ns,-0.055572
piu,max_delays_ns,10.8889
piu,period_ns,0.88888
piu,power_mw,162.166
piu,setup_slack_ns,-0.056215
piu,synth_cells,19880
piu,timed_endpoints,23688
piu,wire_length_um,423114
piu_part,bench_cycles_per_4_samples,1404
piu_part,cell_area_um2,7300.03
piu_part,core_area_um2,19777.5
piu_part,die_area_um2,19971.8
piu_part,excepted_endpoints,0
piu_part,exceptions,4
piu_part,hold_slack_ns,0.009442
piu_part,period_ns,0.88888
piu_part,power_mw,35.2437
piu_part,setup_slack_ns,0.007655
piu_part,synth_cells,48165
piu_part,timed_endpoints,23288
piu_part,wire_length_um,258478
