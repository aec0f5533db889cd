name,figure,value
eq_tile,bench_gbaud_per_pol,17.003
eq_tile,cell_area_um2,4682.35
eq_tile,core_area_um2,7457.67
eq_tile,die_area_um2,7873.26
eq_tile,excepted_endpoints,0
eq_tile,exceptions,1
eq_tile,hold_slack_ns,0.009411
eq_tile,period_ns,0.941
eq_tile,power_mw,5.12549
eq_tile,setup_slack_ns,0.037114
eq_tile,synth_cells,28165
eq_tile,timed_endpoints,15744
eq_tile,wire_length_um,186585
eq_tile_compact,bench_gbaud_per_pol,17.003
eq_tile_compact,cell_area_um2,4700.36
eq_tile_compact,core_area_um2,7457.96
eq_tile_compact,die_area_um2,7860.6
eq_tile_compact,excepted_endpoints,0
eq_tile_compact,exceptions,1
eq_tile_compact,hold_slack_ns,0.009538
eq_tile_compact,period_ns,0.941
eq_tile_compact,power_mw,5.11639
eq_tile_compact,setup_slack_ns,0.050418
eq_tile_compact,synth_cells,28165
eq_tile_compact,timed_endpoints,15744
eq_tile_compact,wire_length_um,183116
eq_tile_eco1,bench_gbaud_per_pol,17.003
eq_tile_eco1,cell_area_um2,4683.05
eq_tile_eco1,core_area_um2,7457.67
eq_tile_eco1,die_area_um2,7873.26
eq_tile_eco1,excepted_endpoints,0
eq_tile_eco1,exceptions,1
eq_tile_eco1,hold_slack_ns,0.009411
eq_tile_eco1,period_ns,0.941
eq_tile_eco1,power_mw,5.12836
eq_tile_eco1,setup_slack_ns,0.037114
eq_tile_eco1,synth_cells,28401
eq_tile_eco1,timed_endpoints,15744
eq_tile_eco1,wire_length_um,186600
eq_tile_g19,bench_gbaud_per_pol,19.002
eq_tile_g19,cell_area_um2,4733.94
eq_tile_g19,core_area_um2,7457.67
eq_tile_g19,die_area_um2,7873.26
eq_tile_g19,excepted_endpoints,0
eq_tile_g19,exceptions,1
eq_tile_g19,hold_slack_ns,0.009498
eq_tile_g19,period_ns,0.842
eq_tile_g19,power_mw,5.40699
eq_tile_g19,setup_slack_ns,0.028175
eq_tile_g19,synth_cells,28817
eq_tile_g19,timed_endpoints,15744
eq_tile_g19,wire_length_um,184766
eq_tile_revb,bench_gbaud_per_pol,17.003
eq_tile_revb,cell_area_um2,4679.66
eq_tile_revb,core_area_um2,7457.67
eq_tile_revb,die_area_um2,7873.26
eq_tile_revb,excepted_endpoints,0
eq_tile_revb,exceptions,1
eq_tile_revb,hold_slack_ns,0.009773
eq_tile_revb,period_ns,0.941
eq_tile_revb,power_mw,4.74904
eq_tile_revb,setup_slack_ns,0.041174
eq_tile_revb,synth_cells,28401
eq_tile_revb,timed_endpoints,15744
eq_tile_revb,wire_length_um,189006
eq_top,bench_gbaud_per_pol,17.003
eq_top,cell_area_um2,4525.57
eq_top,core_area_um2,188817
eq_top,die_area_um2,190814
eq_top,excepted_endpoints,332
eq_top,exceptions,7
eq_top,hold_slack_ns,0.009438
eq_top,max_delays_ns,0.941
eq_top,period_ns,0.941
eq_top,power_mw,90.5311
eq_top,setup_slack_ns,0.034349
eq_top,synth_cells,17087
eq_top,timed_endpoints,26636
eq_top,wire_length_um,565162
eq_top_compact,bench_gbaud_per_pol,17.003
eq_top_compact,cell_area_um2,4599.84
eq_top_compact,core_area_um2,168376
eq_top_compact,die_area_um2,170272
eq_top_compact,excepted_endpoints,332
eq_top_compact,exceptions,7
eq_top_compact,hold_slack_ns,0.008925
eq_top_compact,max_delays_ns,0.941
eq_top_compact,period_ns,0.941
eq_top_compact,power_mw,90.8171
eq_top_compact,setup_slack_ns,0.053806
eq_top_compact,synth_cells,17093
eq_top_compact,timed_endpoints,26636
eq_top_compact,wire_length_um,599569
eq_top_eco1,bench_gbaud_per_pol,17.003
eq_top_eco1,cell_area_um2,4525.57
eq_top_eco1,core_area_um2,188817
eq_top_eco1,die_area_um2,190814
eq_top_eco1,excepted_endpoints,332
eq_top_eco1,exceptions,7
eq_top_eco1,hold_slack_ns,0.009438
eq_top_eco1,max_delays_ns,0.941
eq_top_eco1,period_ns,0.941
eq_top_eco1,power_mw,90.5304
eq_top_eco1,setup_slack_ns,0.034349
eq_top_eco1,synth_cells,17087
eq_top_eco1,timed_endpoints,26636
eq_top_eco1,wire_length_um,565162
eq_top_g19,bench_gbaud_per_pol,19.002
eq_top_g19,cell_area_um2,4469.97
eq_top_g19,core_area_um2,188817
eq_top_g19,die_area_um2,190814
eq_top_g19,excepted_endpoints,332
eq_top_g19,exceptions,7
eq_top_g19,hold_slack_ns,0.006698
eq_top_g19,max_delays_ns,0.842
eq_top_g19,period_ns,0.842
eq_top_g19,power_mw,95.9992
eq_top_g19,setup_slack_ns,0.02214
eq_top_g19,synth_cells,17097
eq_top_g19,timed_endpoints,26636
eq_top_g19,wire_length_um,573240
eq_top_revb,bench_gbaud_per_pol,17.003
eq_top_revb,cell_area_um2,4717.32
eq_top_revb,core_area_um2,188817
eq_top_revb,die_area_um2,190814
eq_top_revb,excepted_endpoints,332
eq_top_revb,exceptions,7
eq_top_revb,hold_slack_ns,0.008614
eq_top_revb,max_delays_ns,0.941
eq_top_revb,period_ns,0.941
eq_top_revb,power_mw,84.1661
eq_top_revb,setup_slack_ns,0.045319
eq_top_revb,synth_cells,17079
eq_top_revb,timed_endpoints,26636
eq_top_revb,wire_length_um,574699
