name,figure,value
piu,bench_cycles_per_4_samples,1404
piu,cell_area_um2,4666.66
piu,core_area_um2,115839
piu,die_area_um2,116382
piu,excepted_endpoints,846
piu,exceptions,12
piu,hold_slack_ns,-0.080713
piu,max_delays_ns,10.8889
piu,period_ns,0.88888
piu,power_mw,160.454
piu,setup_slack_ns,-0.116219
piu,synth_cells,19398
piu,timed_endpoints,23650
piu,wire_length_um,440812
piu_part,bench_cycles_per_4_samples,1404
piu_part,cell_area_um2,7225.45
piu_part,core_area_um2,20107.1
piu_part,die_area_um2,20302.8
piu_part,excepted_endpoints,0
piu_part,exceptions,4
piu_part,hold_slack_ns,-2.6e-05
piu_part,period_ns,0.88888
piu_part,power_mw,34.878
piu_part,setup_slack_ns,0.02599
piu_part,synth_cells,47628
piu_part,timed_endpoints,22720
piu_part,wire_length_um,256418
