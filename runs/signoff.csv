name,figure,value
vff_slice,bench_busy_end_ns,17422
vff_slice,bench_busy_start_ns,8361
vff_slice,bench_cycles,22663
vff_slice,bench_header_latency_cycles,11
vff_slice,bench_idle_end_ns,19800
vff_slice,bench_idle_start_ns,17600
vff_slice,bench_port_bits_per_cycle,64
vff_slice,bench_request_gap_cycles,1
vff_slice,cell_area_um2,8097.38
vff_slice,core_area_um2,29550.7
vff_slice,die_area_um2,30583.6
vff_slice,excepted_endpoints,4974
vff_slice,exceptions,23
vff_slice,hold_slack_ns,0.005337
vff_slice,max_delays_ns,1
vff_slice,period_ns,1
vff_slice,power_mw,91.2802
vff_slice,setup_slack_ns,0.020042
vff_slice,synth_cells,45200
vff_slice,timed_endpoints,53645
vff_slice,wire_length_um,422131
