name,figure,value
galjoen_pis,bench_center_quads_per_kcycle,1000
galjoen_pis,bench_quads_per_kcycle,827
galjoen_pis,cell_area_um2,10950.4
galjoen_pis,core_area_um2,22353.1
galjoen_pis,die_area_um2,23705.3
galjoen_pis,excepted_endpoints,230
galjoen_pis,exceptions,10
galjoen_pis,hold_slack_ns,0.007554
galjoen_pis,max_delays_ns,0.909
galjoen_pis,period_ns,0.909
galjoen_pis,power_mw,83.1099
galjoen_pis,setup_slack_ns,0.030233
galjoen_pis,synth_cells,61004
galjoen_pis,timed_endpoints,60476
galjoen_pis,wire_length_um,424727
galjoen_pis-eco1,bench_center_quads_per_kcycle,1000
galjoen_pis-eco1,bench_quads_per_kcycle,827
galjoen_pis-eco1,cell_area_um2,10397.2
galjoen_pis-eco1,core_area_um2,22353.1
galjoen_pis-eco1,die_area_um2,23705.3
galjoen_pis-eco1,excepted_endpoints,228
galjoen_pis-eco1,exceptions,10
galjoen_pis-eco1,hold_slack_ns,0.007128
galjoen_pis-eco1,max_delays_ns,1.042
galjoen_pis-eco1,period_ns,1.042
galjoen_pis-eco1,power_mw,92.0297
galjoen_pis-eco1,setup_slack_ns,0.036998
galjoen_pis-eco1,synth_cells,60665
galjoen_pis-eco1,timed_endpoints,53348
galjoen_pis-eco1,wire_length_um,423371
galjoen_pis-eco32,bench_center_quads_per_kcycle,1000
galjoen_pis-eco32,bench_quads_per_kcycle,827
galjoen_pis-eco32,cell_area_um2,10977.9
galjoen_pis-eco32,core_area_um2,22353.1
galjoen_pis-eco32,die_area_um2,23705.3
galjoen_pis-eco32,excepted_endpoints,230
galjoen_pis-eco32,exceptions,10
galjoen_pis-eco32,hold_slack_ns,0.005882
galjoen_pis-eco32,max_delays_ns,0.909
galjoen_pis-eco32,period_ns,0.909
galjoen_pis-eco32,power_mw,83.5529
galjoen_pis-eco32,setup_slack_ns,0.021478
galjoen_pis-eco32,synth_cells,61004
galjoen_pis-eco32,timed_endpoints,60472
galjoen_pis-eco32,wire_length_um,426573
galjoen_pis_narrow,bench_center_quads_per_kcycle,1000
galjoen_pis_narrow,bench_quads_per_kcycle,827
galjoen_pis_narrow,cell_area_um2,10958
galjoen_pis_narrow,core_area_um2,22299.2
galjoen_pis_narrow,die_area_um2,23702.7
galjoen_pis_narrow,excepted_endpoints,228
galjoen_pis_narrow,exceptions,10
galjoen_pis_narrow,hold_slack_ns,0.007144
galjoen_pis_narrow,max_delays_ns,0.909
galjoen_pis_narrow,period_ns,0.909
galjoen_pis_narrow,power_mw,83.4186
galjoen_pis_narrow,setup_slack_ns,0.025379
galjoen_pis_narrow,synth_cells,61004
galjoen_pis_narrow,timed_endpoints,60480
galjoen_pis_narrow,wire_length_um,434037
