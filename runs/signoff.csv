name,figure,value
jabugo_bmd,bench_cal_to_dose_cycles,10
jabugo_bmd,bench_chain_hop_cycles,2
jabugo_bmd,bench_cycles_per_pass,16
jabugo_bmd,cell_area_um2,7734.14
jabugo_bmd,core_area_um2,27442.7
jabugo_bmd,die_area_um2,28525.5
jabugo_bmd,excepted_endpoints,16
jabugo_bmd,exceptions,4
jabugo_bmd,hold_slack_ns,0.00574
jabugo_bmd,max_delays_ns,4.11559
jabugo_bmd,period_ns,0.893
jabugo_bmd,power_mw,93.1703
jabugo_bmd,setup_slack_ns,0.030191
jabugo_bmd,synth_cells,53862
jabugo_bmd,timed_endpoints,36004
jabugo_bmd,wire_length_um,394538
jabugo_bmd-blank,bench_cal_to_dose_cycles,10
jabugo_bmd-blank,bench_chain_hop_cycles,2
jabugo_bmd-blank,bench_cycles_per_pass,16
jabugo_bmd-blank,cell_area_um2,7676.56
jabugo_bmd-blank,core_area_um2,27442.7
jabugo_bmd-blank,die_area_um2,28525.5
jabugo_bmd-blank,excepted_endpoints,16
jabugo_bmd-blank,exceptions,4
jabugo_bmd-blank,hold_slack_ns,0.008997
jabugo_bmd-blank,max_delays_ns,4.12539
jabugo_bmd-blank,period_ns,0.893
jabugo_bmd-blank,power_mw,93.843
jabugo_bmd-blank,setup_slack_ns,0.031008
jabugo_bmd-blank,synth_cells,53712
jabugo_bmd-blank,timed_endpoints,35672
jabugo_bmd-blank,wire_length_um,387578
