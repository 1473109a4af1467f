name,figure,value
sccc_dec,bench_burst_cycles,6657
sccc_dec,bench_windows,4
sccc_dec,burst_fill_cycles,507
sccc_dec,cell_area_um2,12616.6
sccc_dec,core_area_um2,31588.9
sccc_dec,die_area_um2,32521.2
sccc_dec,excepted_endpoints,284
sccc_dec,exceptions,14
sccc_dec,hold_slack_ns,0.011726
sccc_dec,max_delays_ns,11.25
sccc_dec,period_ns,1.25
sccc_dec,power_mw,34.1979
sccc_dec,setup_slack_ns,0.09125
sccc_dec,synth_cells,59140
sccc_dec,timed_endpoints,86545
sccc_dec,wire_length_um,610395
sccc_dec_metal,bench_burst_cycles,6657
sccc_dec_metal,bench_windows,4
sccc_dec_metal,burst_fill_cycles,507
sccc_dec_metal,cell_area_um2,12616.6
sccc_dec_metal,core_area_um2,31588.9
sccc_dec_metal,die_area_um2,32521.2
sccc_dec_metal,excepted_endpoints,284
sccc_dec_metal,exceptions,14
sccc_dec_metal,hold_slack_ns,0.011687
sccc_dec_metal,max_delays_ns,11.25
sccc_dec_metal,period_ns,1.25
sccc_dec_metal,power_mw,33.697
sccc_dec_metal,setup_slack_ns,0.020365
sccc_dec_metal,synth_cells,59132
sccc_dec_metal,timed_endpoints,86545
sccc_dec_metal,wire_length_um,610561
sccc_dec_vt,bench_burst_cycles,6657
sccc_dec_vt,bench_windows,4
sccc_dec_vt,burst_fill_cycles,507
sccc_dec_vt,cell_area_um2,12616.6
sccc_dec_vt,core_area_um2,31588.9
sccc_dec_vt,die_area_um2,32521.2
sccc_dec_vt,excepted_endpoints,284
sccc_dec_vt,exceptions,14
sccc_dec_vt,hold_slack_ns,0.011726
sccc_dec_vt,max_delays_ns,11.25
sccc_dec_vt,period_ns,1.25
sccc_dec_vt,power_mw,34.1325
sccc_dec_vt,setup_slack_ns,0.020365
sccc_dec_vt,synth_cells,59140
sccc_dec_vt,timed_endpoints,86545
sccc_dec_vt,wire_length_um,610395
