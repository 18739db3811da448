name,figure,value
rxfe,bench_baseband_msps,1.5625
rxfe,bench_fft_msps,25
rxfe,bench_retune_adc_cycles,7
rxfe,cell_area_um2,995873
rxfe,core_area_um2,3.47754e+06
rxfe,die_area_um2,3.54335e+06
rxfe,excepted_endpoints,4308
rxfe,exceptions,26
rxfe,hold_slack_ns,0.088556
rxfe,max_delays_ns,50
rxfe,period_ns,10
rxfe,power_mw,41.1688
rxfe,setup_slack_ns,0.087673
rxfe,synth_cells,43124
rxfe,timed_endpoints,57095
rxfe,wire_length_um,3.35067e+06
