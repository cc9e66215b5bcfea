name,figure,value
sbt_engine,bench_cycles,33137
sbt_engine,bench_latency_cycles,11
sbt_engine,bench_terms_per_ns,4.4004
sbt_engine,cell_area_um2,9272.36
sbt_engine,core_area_um2,43743.7
sbt_engine,die_area_um2,45717.7
sbt_engine,excepted_endpoints,612
sbt_engine,exceptions,12
sbt_engine,hold_slack_ns,0.010423
sbt_engine,max_delays_ns,30.909
sbt_engine,period_ns,0.909
sbt_engine,power_mw,65.0332
sbt_engine,setup_slack_ns,0.005199
sbt_engine,synth_cells,50289
sbt_engine,timed_endpoints,50352
sbt_engine,wire_length_um,567389
sbt_engine_strip,bench_cycles,33137
sbt_engine_strip,bench_latency_cycles,11
sbt_engine_strip,bench_terms_per_ns,4.4004
sbt_engine_strip,cell_area_um2,9310.66
sbt_engine_strip,core_area_um2,39605.8
sbt_engine_strip,die_area_um2,41522.7
sbt_engine_strip,die_height_share,0.90824
sbt_engine_strip,die_width_change_um,0
sbt_engine_strip,excepted_endpoints,612
sbt_engine_strip,exceptions,12
sbt_engine_strip,hold_slack_ns,0.012889
sbt_engine_strip,max_delays_ns,30.909
sbt_engine_strip,moved_share,0.00788397
sbt_engine_strip,period_ns,0.909
sbt_engine_strip,power_mw,65.0566
sbt_engine_strip,setup_slack_ns,0.009751
sbt_engine_strip,synth_cells,50289
sbt_engine_strip,timed_endpoints,50352
sbt_engine_strip,wire_length_um,563005
