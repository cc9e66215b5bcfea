name,figure,value
sbt_engine,bench_cycles,33137
sbt_engine,bench_latency_cycles,11
sbt_engine,bench_terms_per_ns,4.4004
sbt_engine,cell_area_um2,9206.4
sbt_engine,core_area_um2,43394.3
sbt_engine,die_area_um2,45360.4
sbt_engine,excepted_endpoints,608
sbt_engine,exceptions,12
sbt_engine,hold_slack_ns,0.004551
sbt_engine,max_delays_ns,30.909
sbt_engine,period_ns,0.909
sbt_engine,power_mw,64.6801
sbt_engine,setup_slack_ns,0.014622
sbt_engine,synth_cells,50190
sbt_engine,timed_endpoints,50322
sbt_engine,wire_length_um,581970
sbt_engine_strip,bench_cycles,33137
sbt_engine_strip,bench_latency_cycles,11
sbt_engine_strip,bench_terms_per_ns,4.4004
sbt_engine_strip,cell_area_um2,9219.44
sbt_engine_strip,core_area_um2,39357.6
sbt_engine_strip,die_area_um2,41267.7
sbt_engine_strip,die_height_share,0.909774
sbt_engine_strip,die_width_change_um,0
sbt_engine_strip,excepted_endpoints,608
sbt_engine_strip,exceptions,12
sbt_engine_strip,hold_slack_ns,0.001751
sbt_engine_strip,max_delays_ns,30.909
sbt_engine_strip,moved_share,0.00951602
sbt_engine_strip,period_ns,0.909
sbt_engine_strip,power_mw,64.6825
sbt_engine_strip,setup_slack_ns,0.012315
sbt_engine_strip,synth_cells,50190
sbt_engine_strip,timed_endpoints,50322
sbt_engine_strip,wire_length_um,579768
