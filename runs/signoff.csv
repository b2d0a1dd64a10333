name,figure,value
mashamo_met,bench_epoch_latency_max,24000
mashamo_met,bench_epoch_latency_min,24000
mashamo_met,bench_epochs,3
mashamo_met,bench_fit_cycles,5300
mashamo_met,bench_xbar_latency_max,5
mashamo_met,bench_xbar_latency_min,5
mashamo_met,cell_area_um2,1.50547e+06
mashamo_met,core_area_um2,3.14598e+06
mashamo_met,die_area_um2,6.12562e+06
mashamo_met,excepted_endpoints,19127
mashamo_met,exceptions,23
mashamo_met,hold_slack_ns,0.03033
mashamo_met,max_delays_ns,125.025
mashamo_met,multicycles,3
mashamo_met,period_ns,7.405
mashamo_met,power_mw,35.3759
mashamo_met,setup_slack_ns,0.024181
mashamo_met,synth_cells,92689
mashamo_met,timed_endpoints,74307
mashamo_met,wire_length_um,4.49913e+06
mashamo_met,xbar_latency_spread,0
