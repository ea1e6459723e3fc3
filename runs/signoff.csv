name,figure,value
wib_bank,bench_cycles,1839
wib_bank,bench_fill_to_reinsert_cycles,9
wib_bank,bench_reinsert_per_cycle,4
wib_bank,bench_steady_end_ns,1347.8
wib_bank,bench_steady_start_ns,348.2
wib_bank,cell_area_um2,3946.22
wib_bank,core_area_um2,6846.14
wib_bank,die_area_um2,7070.91
wib_bank,excepted_endpoints,0
wib_bank,exceptions,2
wib_bank,hold_slack_ns,0.007147
wib_bank,period_ns,0.833
wib_bank,power_mw,23.4321
wib_bank,setup_slack_ns,0.025199
wib_bank,synth_cells,17277
wib_bank,timed_endpoints,26148
wib_bank,wire_length_um,165282
