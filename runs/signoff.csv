name,figure,value
selenge_tile,bench_cycles_per_4096,576
selenge_tile,bench_window,16
selenge_tile,cell_area_um2,6138.3
selenge_tile,core_area_um2,10264.3
selenge_tile,die_area_um2,10712.2
selenge_tile,excepted_endpoints,0
selenge_tile,exceptions,2
selenge_tile,hold_slack_ns,0.013567
selenge_tile,period_ns,1.111
selenge_tile,power_mw,22.3265
selenge_tile,setup_slack_ns,0.071661
selenge_tile,synth_cells,41899
selenge_tile,timed_endpoints,20998
selenge_tile,wire_length_um,168070
selenge_top,bench_cycles_per_4096,576
selenge_top,bench_window,16
selenge_top,cell_area_um2,10863.7
selenge_top,core_area_um2,115929
selenge_top,die_area_um2,118911
selenge_top,excepted_endpoints,46
selenge_top,exceptions,9
selenge_top,hold_slack_ns,0.006905
selenge_top,max_delays_ns,1.111
selenge_top,period_ns,1.111
selenge_top,power_mw,281.405
selenge_top,setup_slack_ns,0.034607
selenge_top,synth_cells,66866
selenge_top,throughput_excess_cycles,0
selenge_top,timed_endpoints,53278
selenge_top,wire_length_um,624875
