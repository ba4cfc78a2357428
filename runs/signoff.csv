name,figure,value
echo_canceller,bench_cycles,147972
echo_canceller,bench_residual_interval_clocks,9
echo_canceller,bench_residual_latency_clocks,4
echo_canceller,bench_tap_latency_symbols,2
echo_canceller,cell_area_um2,548617
echo_canceller,core_area_um2,2.55858e+06
echo_canceller,die_area_um2,2.70064e+06
echo_canceller,excepted_endpoints,290
echo_canceller,exceptions,10
echo_canceller,hold_slack_ns,0.091775
echo_canceller,max_delays_ns,29.722
echo_canceller,period_ns,12.152
echo_canceller,power_mw,55.2579
echo_canceller,setup_slack_ns,1.65767
echo_canceller,synth_cells,45914
echo_canceller,timed_endpoints,32761
echo_canceller,wire_length_um,2.05256e+06
echo_canceller_bw10,bench_cycles,148080
echo_canceller_bw10,bench_residual_interval_clocks,9
echo_canceller_bw10,bench_residual_latency_clocks,4
echo_canceller_bw10,bench_tap_latency_symbols,2
echo_canceller_bw10,cell_area_um2,548617
echo_canceller_bw10,core_area_um2,2.55858e+06
echo_canceller_bw10,die_area_um2,2.70064e+06
echo_canceller_bw10,excepted_endpoints,290
echo_canceller_bw10,exceptions,10
echo_canceller_bw10,hold_slack_ns,0.091775
echo_canceller_bw10,max_delays_ns,29.722
echo_canceller_bw10,period_ns,9.722
echo_canceller_bw10,power_mw,69.2115
echo_canceller_bw10,setup_slack_ns,0.177284
echo_canceller_bw10,synth_cells,45914
echo_canceller_bw10,timed_endpoints,32761
echo_canceller_bw10,wire_length_um,2.05256e+06
echo_canceller_eco1,bench_cycles,147941
echo_canceller_eco1,bench_residual_interval_clocks,9
echo_canceller_eco1,bench_residual_latency_clocks,4
echo_canceller_eco1,bench_tap_latency_symbols,2
echo_canceller_eco1,cell_area_um2,514119
echo_canceller_eco1,core_area_um2,2.55858e+06
echo_canceller_eco1,die_area_um2,2.70064e+06
echo_canceller_eco1,excepted_endpoints,292
echo_canceller_eco1,exceptions,10
echo_canceller_eco1,hold_slack_ns,0.067482
echo_canceller_eco1,max_delays_ns,32.152
echo_canceller_eco1,period_ns,12.152
echo_canceller_eco1,power_mw,64.9445
echo_canceller_eco1,setup_slack_ns,0.414129
echo_canceller_eco1,synth_cells,38543
echo_canceller_eco1,timed_endpoints,30835
echo_canceller_eco1,wire_length_um,2.01594e+06
echo_canceller_eco2,bench_cycles,147941
echo_canceller_eco2,bench_residual_interval_clocks,9
echo_canceller_eco2,bench_residual_latency_clocks,4
echo_canceller_eco2,bench_tap_latency_symbols,2
echo_canceller_eco2,cell_area_um2,518958
echo_canceller_eco2,core_area_um2,2.55858e+06
echo_canceller_eco2,die_area_um2,2.70064e+06
echo_canceller_eco2,excepted_endpoints,290
echo_canceller_eco2,exceptions,10
echo_canceller_eco2,hold_slack_ns,0.073914
echo_canceller_eco2,max_delays_ns,32.152
echo_canceller_eco2,period_ns,12.152
echo_canceller_eco2,power_mw,65.8693
echo_canceller_eco2,setup_slack_ns,0.783737
echo_canceller_eco2,synth_cells,38323
echo_canceller_eco2,timed_endpoints,30996
echo_canceller_eco2,wire_length_um,2.01474e+06
echo_canceller_h512,bench_cycles,147972
echo_canceller_h512,bench_residual_interval_clocks,9
echo_canceller_h512,bench_residual_latency_clocks,4
echo_canceller_h512,bench_tap_latency_symbols,2
echo_canceller_h512,cell_area_um2,537168
echo_canceller_h512,core_area_um2,2.30798e+06
echo_canceller_h512,die_area_um2,2.44112e+06
echo_canceller_h512,excepted_endpoints,290
echo_canceller_h512,exceptions,10
echo_canceller_h512,hold_slack_ns,0.096493
echo_canceller_h512,max_delays_ns,29.722
echo_canceller_h512,period_ns,12.152
echo_canceller_h512,power_mw,50.9065
echo_canceller_h512,setup_slack_ns,0.882793
echo_canceller_h512,synth_cells,39657
echo_canceller_h512,timed_endpoints,32698
echo_canceller_h512,wire_length_um,2.06013e+06
echo_canceller_strip,bench_cycles,147972
echo_canceller_strip,bench_residual_interval_clocks,9
echo_canceller_strip,bench_residual_latency_clocks,4
echo_canceller_strip,bench_tap_latency_symbols,2
echo_canceller_strip,cell_area_um2,552059
echo_canceller_strip,core_area_um2,2.55065e+06
echo_canceller_strip,die_area_um2,2.69584e+06
echo_canceller_strip,excepted_endpoints,290
echo_canceller_strip,exceptions,10
echo_canceller_strip,hold_slack_ns,0.087934
echo_canceller_strip,max_delays_ns,29.722
echo_canceller_strip,period_ns,12.152
echo_canceller_strip,power_mw,57.9695
echo_canceller_strip,setup_slack_ns,0.678808
echo_canceller_strip,synth_cells,39431
echo_canceller_strip,timed_endpoints,32947
echo_canceller_strip,wire_length_um,2.1929e+06
