name,figure,value
dsctx,bench_first_sample_latency_cycles,53
dsctx,bench_frame_cycles,260
dsctx,bench_lead_in_periods,1
dsctx,bench_restart_latency_spread_cycles,0
dsctx,cell_area_um2,12575.5
dsctx,core_area_um2,23644
dsctx,die_area_um2,25071.4
dsctx,die_aspect_ratio,1.95895
dsctx,excepted_endpoints,3253
dsctx,exceptions,18
dsctx,frame_schedule_excess_cycles,0
dsctx,hold_slack_ns,0.010461
dsctx,max_delays_ns,1
dsctx,period_ns,1
dsctx,power_mw,62.233
dsctx,setup_slack_ns,0.064852
dsctx,synth_cells,96178
dsctx,timed_endpoints,36320
dsctx,wire_length_um,411525
dsctx_eco1,bench_first_sample_latency_cycles,53
dsctx_eco1,bench_frame_cycles,260
dsctx_eco1,bench_lead_in_periods,1
dsctx_eco1,bench_restart_latency_spread_cycles,0
dsctx_eco1,cell_area_um2,12696.1
dsctx_eco1,core_area_um2,23644
dsctx_eco1,die_area_um2,25071.4
dsctx_eco1,die_aspect_ratio,1.95895
dsctx_eco1,excepted_endpoints,3250
dsctx_eco1,exceptions,18
dsctx_eco1,frame_schedule_excess_cycles,0
dsctx_eco1,hold_slack_ns,0.006347
dsctx_eco1,max_delays_ns,1
dsctx_eco1,period_ns,1
dsctx_eco1,power_mw,62.3412
dsctx_eco1,setup_slack_ns,0.038098
dsctx_eco1,synth_cells,97684
dsctx_eco1,timed_endpoints,36304
dsctx_eco1,wire_length_um,412055
dsctx_eco2,bench_first_sample_latency_cycles,53
dsctx_eco2,bench_frame_cycles,260
dsctx_eco2,bench_lead_in_periods,1
dsctx_eco2,bench_restart_latency_spread_cycles,0
dsctx_eco2,cell_area_um2,12718.3
dsctx_eco2,core_area_um2,23644
dsctx_eco2,die_area_um2,25071.4
dsctx_eco2,die_aspect_ratio,1.95895
dsctx_eco2,excepted_endpoints,3250
dsctx_eco2,exceptions,18
dsctx_eco2,frame_schedule_excess_cycles,0
dsctx_eco2,hold_slack_ns,0.006279
dsctx_eco2,max_delays_ns,1
dsctx_eco2,period_ns,1
dsctx_eco2,power_mw,62.3513
dsctx_eco2,setup_slack_ns,0.039172
dsctx_eco2,synth_cells,96644
dsctx_eco2,timed_endpoints,36304
dsctx_eco2,wire_length_um,414734
