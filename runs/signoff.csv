name,figure,value
invar_emb,batch_budget_ratio,0.907
invar_emb,bench_batch_cycles,3628
invar_emb,bench_drain_latency_max,6
invar_emb,bench_drain_latency_min,6
invar_emb,bench_sort_lanes,4
invar_emb,cell_area_um2,13766.7
invar_emb,core_area_um2,41264.9
invar_emb,die_area_um2,42515.3
invar_emb,drain_latency_spread,0
invar_emb,excepted_endpoints,6615
invar_emb,exceptions,18
invar_emb,hold_slack_ns,0.001426
invar_emb,max_delays_ns,13.611
invar_emb,period_ns,1.111
invar_emb,power_mw,153.697
invar_emb,setup_slack_ns,0.026174
invar_emb,synth_cells,92923
invar_emb,timed_endpoints,65601
invar_emb,wire_length_um,716831
invar_emb_eco,batch_budget_ratio,0.907
invar_emb_eco,bench_batch_cycles,3628
invar_emb_eco,bench_drain_latency_max,6
invar_emb_eco,bench_drain_latency_min,6
invar_emb_eco,bench_sort_lanes,4
invar_emb_eco,cell_area_um2,13482.7
invar_emb_eco,core_area_um2,41264.9
invar_emb_eco,die_area_um2,42515.3
invar_emb_eco,drain_latency_spread,0
invar_emb_eco,excepted_endpoints,7061
invar_emb_eco,exceptions,18
invar_emb_eco,hold_slack_ns,0.00273
invar_emb_eco,max_delays_ns,13.611
invar_emb_eco,period_ns,1.111
invar_emb_eco,power_mw,153.392
invar_emb_eco,setup_slack_ns,0.013514
invar_emb_eco,synth_cells,92366
invar_emb_eco,timed_endpoints,66265
invar_emb_eco,wire_length_um,721488
