name,figure,value
dsctx,bench_first_sample_latency_cycles,53
dsctx,bench_frame_cycles,260
dsctx,bench_lead_in_periods,1
dsctx,bench_restart_latency_spread_cycles,0
dsctx,cell_area_um2,12636.1
dsctx,core_area_um2,23644
dsctx,die_area_um2,25071.4
dsctx,die_aspect_ratio,1.95895
dsctx,excepted_endpoints,3250
dsctx,exceptions,18
dsctx,frame_schedule_excess_cycles,0
dsctx,hold_slack_ns,0.006549
dsctx,max_delays_ns,1
dsctx,period_ns,1
dsctx,power_mw,62.2588
dsctx,setup_slack_ns,0.038918
dsctx,synth_cells,97317
dsctx,timed_endpoints,36112
dsctx,wire_length_um,405912
