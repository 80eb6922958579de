name,figure,value
rcx_port,bench_samples_per_port_cycle,1
rcx_port,bench_start_latency_cycles,60
rcx_port,cell_area_um2,3760.98
rcx_port,core_area_um2,6538.69
rcx_port,die_area_um2,6923.02
rcx_port,excepted_endpoints,0
rcx_port,exceptions,4
rcx_port,hold_slack_ns,0.009671
rcx_port,period_ns,0.941
rcx_port,power_mw,15.6919
rcx_port,setup_slack_ns,0.05342
rcx_port,synth_cells,28586
rcx_port,timed_endpoints,12580
rcx_port,wire_length_um,91761
weyburn_rcx,bench_samples_per_port_cycle,1
weyburn_rcx,bench_start_latency_cycles,60
weyburn_rcx,cell_area_um2,2477.2
weyburn_rcx,core_area_um2,27461.7
weyburn_rcx,die_area_um2,28226.9
weyburn_rcx,excepted_endpoints,1662
weyburn_rcx,exceptions,22
weyburn_rcx,hold_slack_ns,0.010084
weyburn_rcx,max_delays_ns,0.941
weyburn_rcx,period_ns,0.941
weyburn_rcx,power_mw,64.2078
weyburn_rcx,setup_slack_ns,0.028947
weyburn_rcx,synth_cells,12181
weyburn_rcx,timed_endpoints,17392
weyburn_rcx,wire_length_um,111776
weyburn_rcx_eco1,bench_samples_per_port_cycle,1
weyburn_rcx_eco1,bench_start_latency_cycles,60
weyburn_rcx_eco1,cell_area_um2,2622.14
weyburn_rcx_eco1,core_area_um2,30985
weyburn_rcx_eco1,die_area_um2,31797.4
weyburn_rcx_eco1,excepted_endpoints,1662
weyburn_rcx_eco1,exceptions,22
weyburn_rcx_eco1,hold_slack_ns,0.006547
weyburn_rcx_eco1,max_delays_ns,0.941
weyburn_rcx_eco1,period_ns,0.941
weyburn_rcx_eco1,power_mw,69.9224
weyburn_rcx_eco1,setup_slack_ns,0.191496
weyburn_rcx_eco1,synth_cells,12727
weyburn_rcx_eco1,timed_endpoints,17392
weyburn_rcx_eco1,wire_length_um,116983
