name,figure,value
rxfe,bench_baseband_msps,1.5625
rxfe,bench_fft_msps,25
rxfe,bench_retune_adc_cycles,7
rxfe,cell_area_um2,1.0227e+06
rxfe,core_area_um2,3.47754e+06
rxfe,die_area_um2,3.54335e+06
rxfe,excepted_endpoints,4340
rxfe,exceptions,26
rxfe,hold_slack_ns,0.094098
rxfe,max_delays_ns,50
rxfe,period_ns,10
rxfe,power_mw,41.1462
rxfe,setup_slack_ns,0.618928
rxfe,synth_cells,43269
rxfe,timed_endpoints,57245
rxfe,wire_length_um,3.40368e+06
rxfe_eco,bench_baseband_msps,1.5625
rxfe_eco,bench_fft_msps,25
rxfe_eco,bench_retune_adc_cycles,7
rxfe_eco,cell_area_um2,1.0227e+06
rxfe_eco,core_area_um2,3.47754e+06
rxfe_eco,die_area_um2,3.54335e+06
rxfe_eco,excepted_endpoints,4592
rxfe_eco,exceptions,26
rxfe_eco,hold_slack_ns,0.094098
rxfe_eco,max_delays_ns,50
rxfe_eco,period_ns,10
rxfe_eco,power_mw,41.1685
rxfe_eco,setup_slack_ns,0.556222
rxfe_eco,synth_cells,43279
rxfe_eco,timed_endpoints,57254
rxfe_eco,wire_length_um,3.40547e+06
