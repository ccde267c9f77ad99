name,figure,value
vaa,bench_drained_per_half,24
vaa,bench_snapshot_interval_cycles,64
vaa,cell_area_um2,689472
vaa,core_area_um2,2.46766e+06
vaa,die_area_um2,2.49519e+06
vaa,excepted_endpoints,604
vaa,exceptions,12
vaa,hold_slack_ns,0.118533
vaa,max_delays_ns,12.51
vaa,period_ns,8.51
vaa,power_mw,15.8544
vaa,setup_slack_ns,0.974384
vaa,synth_cells,35626
vaa,timed_endpoints,19213
vaa,wire_length_um,2.59348e+06
vaa140,bench_drained_per_half,24
vaa140,bench_snapshot_interval_cycles,64
vaa140,cell_area_um2,710374
vaa140,core_area_um2,2.46766e+06
vaa140,die_area_um2,2.49519e+06
vaa140,excepted_endpoints,604
vaa140,exceptions,12
vaa140,hold_slack_ns,0.074067
vaa140,max_delays_ns,10.71
vaa140,period_ns,7.14
vaa140,power_mw,19.1212
vaa140,setup_slack_ns,0.266675
vaa140,synth_cells,35896
vaa140,timed_endpoints,19213
vaa140,wire_length_um,2.62196e+06
vaa140_eco1,bench_drained_per_half,24
vaa140_eco1,bench_snapshot_interval_cycles,64
vaa140_eco1,cell_area_um2,710811
vaa140_eco1,core_area_um2,2.46766e+06
vaa140_eco1,die_area_um2,2.49519e+06
vaa140_eco1,excepted_endpoints,608
vaa140_eco1,exceptions,12
vaa140_eco1,hold_slack_ns,0.07432
vaa140_eco1,max_delays_ns,10.71
vaa140_eco1,period_ns,7.14
vaa140_eco1,power_mw,19.1374
vaa140_eco1,setup_slack_ns,0.27443
vaa140_eco1,synth_cells,35976
vaa140_eco1,timed_endpoints,19223
vaa140_eco1,wire_length_um,2.62593e+06
vaa140_eco2,bench_drained_per_half,24
vaa140_eco2,bench_snapshot_interval_cycles,64
vaa140_eco2,cell_area_um2,735717
vaa140_eco2,core_area_um2,2.46766e+06
vaa140_eco2,die_area_um2,2.49519e+06
vaa140_eco2,excepted_endpoints,608
vaa140_eco2,exceptions,12
vaa140_eco2,hold_slack_ns,0.065833
vaa140_eco2,max_delays_ns,10.71
vaa140_eco2,period_ns,7.14
vaa140_eco2,power_mw,20.6471
vaa140_eco2,setup_slack_ns,0.289964
vaa140_eco2,synth_cells,35976
vaa140_eco2,timed_endpoints,19223
vaa140_eco2,wire_length_um,2.65988e+06
vaa140_eco3,bench_drained_per_half,24
vaa140_eco3,bench_snapshot_interval_cycles,64
vaa140_eco3,cell_area_um2,735717
vaa140_eco3,core_area_um2,2.46766e+06
vaa140_eco3,die_area_um2,2.49519e+06
vaa140_eco3,excepted_endpoints,610
vaa140_eco3,exceptions,12
vaa140_eco3,hold_slack_ns,0.065833
vaa140_eco3,max_delays_ns,10.71
vaa140_eco3,period_ns,7.14
vaa140_eco3,power_mw,20.6472
vaa140_eco3,setup_slack_ns,0.289964
vaa140_eco3,synth_cells,35978
vaa140_eco3,timed_endpoints,19222
vaa140_eco3,wire_length_um,2.65993e+06
vaa140_eco4,bench_drained_per_half,24
vaa140_eco4,bench_snapshot_interval_cycles,64
vaa140_eco4,cell_area_um2,735717
vaa140_eco4,core_area_um2,2.46766e+06
vaa140_eco4,die_area_um2,2.49519e+06
vaa140_eco4,excepted_endpoints,608
vaa140_eco4,exceptions,12
vaa140_eco4,hold_slack_ns,0.065833
vaa140_eco4,max_delays_ns,10.71
vaa140_eco4,period_ns,7.14
vaa140_eco4,power_mw,20.6472
vaa140_eco4,setup_slack_ns,0.289964
vaa140_eco4,synth_cells,35978
vaa140_eco4,timed_endpoints,19221
vaa140_eco4,wire_length_um,2.65994e+06
vaa_eco1,bench_drained_per_half,24
vaa_eco1,bench_snapshot_interval_cycles,64
vaa_eco1,cell_area_um2,689933
vaa_eco1,core_area_um2,2.46766e+06
vaa_eco1,die_area_um2,2.49519e+06
vaa_eco1,excepted_endpoints,608
vaa_eco1,exceptions,12
vaa_eco1,hold_slack_ns,0.119655
vaa_eco1,max_delays_ns,12.51
vaa_eco1,period_ns,8.51
vaa_eco1,power_mw,15.8708
vaa_eco1,setup_slack_ns,0.974455
vaa_eco1,synth_cells,35790
vaa_eco1,timed_endpoints,19223
vaa_eco1,wire_length_um,2.59815e+06
vaa_eco2,bench_drained_per_half,24
vaa_eco2,bench_snapshot_interval_cycles,64
vaa_eco2,cell_area_um2,714839
vaa_eco2,core_area_um2,2.46766e+06
vaa_eco2,die_area_um2,2.49519e+06
vaa_eco2,excepted_endpoints,608
vaa_eco2,exceptions,12
vaa_eco2,hold_slack_ns,0.117953
vaa_eco2,max_delays_ns,12.51
vaa_eco2,period_ns,8.51
vaa_eco2,power_mw,17.0852
vaa_eco2,setup_slack_ns,0.993222
vaa_eco2,synth_cells,35790
vaa_eco2,timed_endpoints,19223
vaa_eco2,wire_length_um,2.63024e+06
vaa_eco3,bench_drained_per_half,24
vaa_eco3,bench_snapshot_interval_cycles,64
vaa_eco3,cell_area_um2,714839
vaa_eco3,core_area_um2,2.46766e+06
vaa_eco3,die_area_um2,2.49519e+06
vaa_eco3,excepted_endpoints,610
vaa_eco3,exceptions,12
vaa_eco3,hold_slack_ns,0.117953
vaa_eco3,max_delays_ns,12.51
vaa_eco3,period_ns,8.51
vaa_eco3,power_mw,17.0853
vaa_eco3,setup_slack_ns,0.993222
vaa_eco3,synth_cells,35792
vaa_eco3,timed_endpoints,19222
vaa_eco3,wire_length_um,2.63035e+06
vaa_eco4,bench_drained_per_half,24
vaa_eco4,bench_snapshot_interval_cycles,64
vaa_eco4,cell_area_um2,714839
vaa_eco4,core_area_um2,2.46766e+06
vaa_eco4,die_area_um2,2.49519e+06
vaa_eco4,excepted_endpoints,608
vaa_eco4,exceptions,12
vaa_eco4,hold_slack_ns,0.117953
vaa_eco4,max_delays_ns,12.51
vaa_eco4,period_ns,8.51
vaa_eco4,power_mw,17.0853
vaa_eco4,setup_slack_ns,0.993222
vaa_eco4,synth_cells,35792
vaa_eco4,timed_endpoints,19221
vaa_eco4,wire_length_um,2.63036e+06
