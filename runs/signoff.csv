name,figure,value
echo_canceller,bench_adaptation_delay_samples,1
echo_canceller,bench_cycles_per_sample,16
echo_canceller,bench_residual_latency_cycles,2
echo_canceller,cell_area_um2,1.23239e+06
echo_canceller,core_area_um2,6.01863e+06
echo_canceller,die_area_um2,6.14839e+06
echo_canceller,excepted_endpoints,272
echo_canceller,exceptions,16
echo_canceller,hold_slack_ns,0.084306
echo_canceller,max_delays_ns,29.042
echo_canceller,period_ns,9.042
echo_canceller,power_mw,293.851
echo_canceller,setup_slack_ns,0.728781
echo_canceller,synth_cells,86681
echo_canceller,timed_endpoints,112464
echo_canceller,wire_length_um,5.49418e+06
echo_canceller_eco,bench_adaptation_delay_samples,1
echo_canceller_eco,bench_cycles_per_sample,16
echo_canceller_eco,bench_residual_latency_cycles,2
echo_canceller_eco,cell_area_um2,1.23634e+06
echo_canceller_eco,core_area_um2,6.01863e+06
echo_canceller_eco,die_area_um2,6.14839e+06
echo_canceller_eco,excepted_endpoints,272
echo_canceller_eco,exceptions,16
echo_canceller_eco,hold_slack_ns,0.065245
echo_canceller_eco,instances_touched,1687
echo_canceller_eco,max_delays_ns,29.042
echo_canceller_eco,period_ns,9.042
echo_canceller_eco,power_mw,294.039
echo_canceller_eco,setup_slack_ns,0.742109
echo_canceller_eco,synth_cells,100172
echo_canceller_eco,timed_endpoints,112464
echo_canceller_eco,wire_length_um,5.49767e+06
