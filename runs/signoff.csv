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
demod_eco1,bench_hr_samples_per_cycle,2
demod_eco1,bench_lr_samples_per_cycle,2
demod_eco1,cell_area_um2,621272
demod_eco1,core_area_um2,6.24224e+06
demod_eco1,die_area_um2,6.35055e+06
demod_eco1,excepted_endpoints,2404
demod_eco1,exceptions,38
demod_eco1,hold_slack_ns,0.063311
demod_eco1,max_delays_ns,80.444
demod_eco1,period_ns,11.111
demod_eco1,power_mw,174.192
demod_eco1,setup_slack_ns,0
demod_eco1,synth_cells,48694
demod_eco1,timed_endpoints,56164
demod_eco1,wire_length_um,2.6538e+06
demod_eco2,bench_hr_samples_per_cycle,2
demod_eco2,bench_lr_samples_per_cycle,2
demod_eco2,cell_area_um2,621272
demod_eco2,core_area_um2,6.24224e+06
demod_eco2,die_area_um2,6.35055e+06
demod_eco2,excepted_endpoints,2404
demod_eco2,exceptions,38
demod_eco2,hold_slack_ns,0.063333
demod_eco2,max_delays_ns,80.444
demod_eco2,period_ns,11.111
demod_eco2,power_mw,173.888
demod_eco2,setup_slack_ns,0
demod_eco2,synth_cells,48694
demod_eco2,timed_endpoints,56164
demod_eco2,wire_length_um,2.65379e+06
demod_eco3,bench_hr_samples_per_cycle,2
demod_eco3,bench_lr_samples_per_cycle,2
demod_eco3,cell_area_um2,621677
demod_eco3,core_area_um2,6.24224e+06
demod_eco3,die_area_um2,6.35055e+06
demod_eco3,excepted_endpoints,2466
demod_eco3,exceptions,38
demod_eco3,hold_slack_ns,0.063369
demod_eco3,max_delays_ns,80.444
demod_eco3,period_ns,11.111
demod_eco3,power_mw,173.944
demod_eco3,setup_slack_ns,0
demod_eco3,synth_cells,48592
demod_eco3,timed_endpoints,56237
demod_eco3,wire_length_um,2.65507e+06
demod_rev2,bench_hr_samples_per_cycle,2
demod_rev2,bench_lr_samples_per_cycle,2
demod_rev2,cell_area_um2,617814
demod_rev2,core_area_um2,6.24224e+06
demod_rev2,die_area_um2,6.35055e+06
demod_rev2,excepted_endpoints,2402
demod_rev2,exceptions,38
demod_rev2,hold_slack_ns,-0.052889
demod_rev2,max_delays_ns,80.444
demod_rev2,period_ns,11.111
demod_rev2,power_mw,155.874
demod_rev2,setup_slack_ns,-1.5849
demod_rev2,synth_cells,48923
demod_rev2,timed_endpoints,52408
demod_rev2,wire_length_um,2.66866e+06
