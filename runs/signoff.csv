name,figure,value
demod,bench_hr_samples_per_cycle,2
demod,bench_lr_samples_per_cycle,2
demod,cell_area_um2,620471
demod,core_area_um2,6.24224e+06
demod,die_area_um2,6.35055e+06
demod,excepted_endpoints,2404
demod,exceptions,38
demod,hold_slack_ns,0.063311
demod,max_delays_ns,80.444
demod,period_ns,11.111
demod,power_mw,174.183
demod,setup_slack_ns,0
demod,synth_cells,48640
demod,timed_endpoints,56164
demod,wire_length_um,2.64267e+06
