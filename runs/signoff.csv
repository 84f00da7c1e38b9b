name,figure,value
edp_rx,bench_lane_symbols_per_clock,16
edp_rx,bench_pixels_per_clock,2
edp_rx,cell_area_um2,591582
edp_rx,core_area_um2,5.34206e+06
edp_rx,die_area_um2,5.46646e+06
edp_rx,excepted_endpoints,2768
edp_rx,exceptions,14
edp_rx,hold_slack_ns,0.053856
edp_rx,max_delays_ns,10
edp_rx,period_ns,12.5
edp_rx,power_mw,149.653
edp_rx,setup_slack_ns,0.158011
edp_rx,synth_cells,38594
edp_rx,timed_endpoints,35561
edp_rx,wire_length_um,3.92888e+06
