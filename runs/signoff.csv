name,figure,value
wib_bank,bench_cycles,1839
wib_bank,bench_fill_to_reinsert_cycles,9
wib_bank,bench_reinsert_per_cycle,4
wib_bank,bench_steady_end_ns,1348.6
wib_bank,bench_steady_start_ns,349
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
wib_bank_rev2,bench_cycles,1839
wib_bank_rev2,bench_fill_to_reinsert_cycles,9
wib_bank_rev2,bench_reinsert_per_cycle,4
wib_bank_rev2,bench_steady_end_ns,1348.6
wib_bank_rev2,bench_steady_start_ns,349
wib_bank_rev2,cell_area_um2,3981.91
wib_bank_rev2,core_area_um2,6085.46
wib_bank_rev2,die_area_um2,6305.27
wib_bank_rev2,excepted_endpoints,0
wib_bank_rev2,exceptions,2
wib_bank_rev2,hold_slack_ns,0.004744
wib_bank_rev2,period_ns,0.833
wib_bank_rev2,power_mw,23.4228
wib_bank_rev2,setup_slack_ns,0.019686
wib_bank_rev2,synth_cells,17277
wib_bank_rev2,timed_endpoints,26148
wib_bank_rev2,wire_length_um,158762
wib_top,bench_cycles,1839
wib_top,bench_fill_to_reinsert_cycles,9
wib_top,bench_reinsert_per_cycle,4
wib_top,bench_steady_end_ns,1348.6
wib_top,bench_steady_start_ns,349
wib_top,cell_area_um2,18085.1
wib_top,core_area_um2,120432
wib_top,die_area_um2,120432
wib_top,excepted_endpoints,96
wib_top,exceptions,10
wib_top,hold_slack_ns,0.004453
wib_top,max_delays_ns,12.499
wib_top,period_ns,0.833
wib_top,power_mw,224.828
wib_top,setup_slack_ns,0.010634
wib_top,synth_cells,88568
wib_top,timed_endpoints,87970
wib_top,wire_length_um,1.13936e+06
wib_top_rev2,bench_cycles,1839
wib_top_rev2,bench_fill_to_reinsert_cycles,9
wib_top_rev2,bench_reinsert_per_cycle,4
wib_top_rev2,bench_steady_end_ns,1348.6
wib_top_rev2,bench_steady_start_ns,349
wib_top_rev2,cell_area_um2,18362.1
wib_top_rev2,core_area_um2,110755
wib_top_rev2,die_area_um2,110755
wib_top_rev2,excepted_endpoints,96
wib_top_rev2,exceptions,10
wib_top_rev2,hold_slack_ns,0.008481
wib_top_rev2,max_delays_ns,12.499
wib_top_rev2,period_ns,0.833
wib_top_rev2,power_mw,224.203
wib_top_rev2,setup_slack_ns,0.012515
wib_top_rev2,synth_cells,88568
wib_top_rev2,timed_endpoints,87970
wib_top_rev2,wire_length_um,1.1286e+06
