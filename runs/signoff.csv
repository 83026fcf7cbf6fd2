name,figure,value
daisy_rxfe,bench_lane_latency_cycles,9.65
daisy_rxfe,bench_symbol_rate_mbaud,100.007
daisy_rxfe,cell_area_um2,794025
daisy_rxfe,core_area_um2,2.79438e+06
daisy_rxfe,die_area_um2,2.93874e+06
daisy_rxfe,excepted_endpoints,308
daisy_rxfe,exceptions,26
daisy_rxfe,hold_slack_ns,0.03518
daisy_rxfe,max_delays_ns,4
daisy_rxfe,period_ns,8.333
daisy_rxfe,power_mw,56.4258
daisy_rxfe,setup_slack_ns,0.043667
daisy_rxfe,synth_cells,48108
daisy_rxfe,timed_endpoints,25013
daisy_rxfe,wire_length_um,2.20335e+06
