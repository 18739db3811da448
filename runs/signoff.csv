name,figure,value
rxfe,bench_baseband_msps,1.5625
rxfe,bench_fft_msps,25
rxfe,bench_retune_adc_cycles,7
rxfe,cell_area_um2,994244
rxfe,core_area_um2,3.47754e+06
rxfe,die_area_um2,3.54335e+06
rxfe,excepted_endpoints,4132
rxfe,exceptions,26
rxfe,hold_slack_ns,0.091462
rxfe,max_delays_ns,50
rxfe,period_ns,10
rxfe,power_mw,73.7408
rxfe,setup_slack_ns,0.205603
rxfe,synth_cells,45245
rxfe,timed_endpoints,58931
rxfe,wire_length_um,3.31603e+06
