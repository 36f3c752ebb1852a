name,figure,value
ashlar_ipt,bench_sustained_requests_per_kcycle,4001
ashlar_ipt,cell_area_um2,9853.24
ashlar_ipt,core_area_um2,131802
ashlar_ipt,die_area_um2,133386
ashlar_ipt,excepted_endpoints,36
ashlar_ipt,exceptions,11
ashlar_ipt,hold_slack_ns,0.005061
ashlar_ipt,max_delays_ns,11
ashlar_ipt,period_ns,1
ashlar_ipt,power_mw,134.918
ashlar_ipt,setup_slack_ns,0.002008
ashlar_ipt,synth_cells,53504
ashlar_ipt,timed_endpoints,45884
ashlar_ipt,wire_length_um,1.01612e+06
ashlar_port,bench_sustained_requests_per_kcycle,4001
ashlar_port,cell_area_um2,3231.26
ashlar_port,core_area_um2,5927.64
ashlar_port,die_area_um2,6269.4
ashlar_port,excepted_endpoints,380
ashlar_port,exceptions,23
ashlar_port,hold_slack_ns,0.009847
ashlar_port,max_delays_ns,11
ashlar_port,period_ns,1
ashlar_port,power_mw,3.61959
ashlar_port,setup_slack_ns,0.064387
ashlar_port,synth_cells,15672
ashlar_port,timed_endpoints,18224
ashlar_port,wire_length_um,123246
