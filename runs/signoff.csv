name,figure,value
swc_port,bench_peak_port_reads,8
swc_port,bench_port_reads_per_kcycle,7939
swc_port,cell_area_um2,1992.47
swc_port,core_area_um2,3217.22
swc_port,die_area_um2,3472.08
swc_port,excepted_endpoints,16
swc_port,exceptions,6
swc_port,hold_slack_ns,0.000568
swc_port,max_delays_ns,0.5
swc_port,period_ns,1
swc_port,power_mw,2.96781
swc_port,setup_slack_ns,0.00744
swc_port,synth_cells,9138
swc_port,timed_endpoints,12064
swc_port,wire_length_um,70082.6
swc_top,bench_peak_port_reads,8
swc_top,bench_port_reads_per_kcycle,7939
swc_top,cell_area_um2,5766.56
swc_top,core_area_um2,88863.6
swc_top,die_area_um2,89685.2
swc_top,excepted_endpoints,372
swc_top,exceptions,14
swc_top,hold_slack_ns,0.003474
swc_top,max_delays_ns,1
swc_top,period_ns,1
swc_top,power_mw,117.487
swc_top,setup_slack_ns,0.046465
swc_top,synth_cells,21918
swc_top,timed_endpoints,27216
swc_top,wire_length_um,663034
swc_top_eco1,bench_peak_port_reads,8
swc_top_eco1,bench_port_reads_per_kcycle,7940
swc_top_eco1,cell_area_um2,5818.85
swc_top_eco1,core_area_um2,88863.6
swc_top_eco1,die_area_um2,89685.2
swc_top_eco1,excepted_endpoints,372
swc_top_eco1,exceptions,14
swc_top_eco1,hold_slack_ns,0.005041
swc_top_eco1,max_delays_ns,1
swc_top_eco1,period_ns,1
swc_top_eco1,power_mw,192.615
swc_top_eco1,setup_slack_ns,0.056973
swc_top_eco1,synth_cells,21573
swc_top_eco1,timed_endpoints,26522
swc_top_eco1,wire_length_um,630403
