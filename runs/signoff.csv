name,figure,value
daisy_rxfe,bench_lane_latency_cycles,9.65
daisy_rxfe,bench_symbol_rate_mbaud,100.007
daisy_rxfe,cell_area_um2,798563
daisy_rxfe,core_area_um2,2.79438e+06
daisy_rxfe,die_area_um2,2.93874e+06
daisy_rxfe,excepted_endpoints,692
daisy_rxfe,exceptions,28
daisy_rxfe,hold_slack_ns,0.024584
daisy_rxfe,max_delays_ns,4
daisy_rxfe,multicycles,3
daisy_rxfe,period_ns,8.333
daisy_rxfe,power_mw,56.583
daisy_rxfe,setup_slack_ns,0.975584
daisy_rxfe,synth_cells,47890
daisy_rxfe,timed_endpoints,25042
daisy_rxfe,wire_length_um,2.2078e+06
daisy_rxfe_135,bench_lane_latency_cycles,9.65
daisy_rxfe_135,bench_symbol_rate_mbaud,112.509
daisy_rxfe_135,cell_area_um2,798563
daisy_rxfe_135,core_area_um2,2.79438e+06
daisy_rxfe_135,die_area_um2,2.93874e+06
daisy_rxfe_135,excepted_endpoints,692
daisy_rxfe_135,exceptions,28
daisy_rxfe_135,hold_slack_ns,0.024584
daisy_rxfe_135,max_delays_ns,4
daisy_rxfe_135,multicycles,3
daisy_rxfe_135,period_ns,7.407
daisy_rxfe_135,power_mw,63.657
daisy_rxfe_135,setup_slack_ns,0.049583
daisy_rxfe_135,synth_cells,47890
daisy_rxfe_135,timed_endpoints,25042
daisy_rxfe_135,wire_length_um,2.2078e+06
