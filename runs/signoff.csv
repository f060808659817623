name,figure,value
echo_canceller,bench_adaptation_delay_samples,1
echo_canceller,bench_cycles_per_sample,16
echo_canceller,bench_residual_latency_cycles,2
echo_canceller,cell_area_um2,1.21507e+06
echo_canceller,core_area_um2,6.01863e+06
echo_canceller,die_area_um2,6.14839e+06
echo_canceller,excepted_endpoints,272
echo_canceller,exceptions,16
echo_canceller,hold_slack_ns,0.098602
echo_canceller,max_delays_ns,29.042
echo_canceller,period_ns,9.042
echo_canceller,power_mw,291.908
echo_canceller,setup_slack_ns,0.808306
echo_canceller,synth_cells,85313
echo_canceller,timed_endpoints,110970
echo_canceller,wire_length_um,5.41956e+06
echo_canceller_eco,bench_adaptation_delay_samples,1
echo_canceller_eco,bench_cycles_per_sample,16
echo_canceller_eco,bench_residual_latency_cycles,2
echo_canceller_eco,cell_area_um2,1.21833e+06
echo_canceller_eco,core_area_um2,6.01863e+06
echo_canceller_eco,die_area_um2,6.14839e+06
echo_canceller_eco,excepted_endpoints,272
echo_canceller_eco,exceptions,16
echo_canceller_eco,hold_slack_ns,0.034626
echo_canceller_eco,instances_touched,1538
echo_canceller_eco,max_delays_ns,29.042
echo_canceller_eco,period_ns,9.042
echo_canceller_eco,power_mw,292.031
echo_canceller_eco,setup_slack_ns,0.82329
echo_canceller_eco,synth_cells,98545
echo_canceller_eco,timed_endpoints,110970
echo_canceller_eco,wire_length_um,5.42681e+06
