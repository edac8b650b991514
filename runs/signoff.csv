name,figure,value
royston_ser,bench_frame_interval_smp,8
royston_ser,bench_idle_from_ns,17174.6
royston_ser,bench_idle_to_ns,24006.7
royston_ser,cell_area_um2,6816.67
royston_ser,core_area_um2,14534.4
royston_ser,die_area_um2,15623.6
royston_ser,excepted_endpoints,190
royston_ser,exceptions,8
royston_ser,hold_slack_ns,0.003163
royston_ser,max_delays_ns,0.833
royston_ser,period_ns,0.83334
royston_ser,power_mw,39.2881
royston_ser,setup_slack_ns,0.022678
royston_ser,synth_cells,39357
royston_ser,timed_endpoints,26324
royston_ser,wire_length_um,379668
royston_ser-20,bench_frame_interval_smp,8
royston_ser-20,bench_idle_from_ns,17174.6
royston_ser-20,bench_idle_to_ns,24006.7
royston_ser-20,cell_area_um2,6730.42
royston_ser-20,core_area_um2,14534.4
royston_ser-20,die_area_um2,15623.6
royston_ser-20,excepted_endpoints,190
royston_ser-20,exceptions,8
royston_ser-20,hold_slack_ns,0.005125
royston_ser-20,max_delays_ns,0.833
royston_ser-20,period_ns,0.83334
royston_ser-20,power_mw,38.1477
royston_ser-20,setup_slack_ns,0.021329
royston_ser-20,synth_cells,39431
royston_ser-20,timed_endpoints,26332
royston_ser-20,wire_length_um,374504
royston_ser-21,bench_frame_interval_smp,8
royston_ser-21,bench_idle_from_ns,17174.6
royston_ser-21,bench_idle_to_ns,24006.7
royston_ser-21,cell_area_um2,6777.38
royston_ser-21,core_area_um2,14534.4
royston_ser-21,die_area_um2,15623.6
royston_ser-21,excepted_endpoints,202
royston_ser-21,exceptions,8
royston_ser-21,hold_slack_ns,0.006019
royston_ser-21,max_delays_ns,0.833
royston_ser-21,period_ns,0.83334
royston_ser-21,power_mw,38.4039
royston_ser-21,setup_slack_ns,0.021826
royston_ser-21,synth_cells,39504
royston_ser-21,timed_endpoints,26384
royston_ser-21,wire_length_um,361331
royston_ser-22,bench_frame_interval_smp,8
royston_ser-22,bench_idle_from_ns,17174.6
royston_ser-22,bench_idle_to_ns,24006.7
royston_ser-22,cell_area_um2,6740.41
royston_ser-22,core_area_um2,14534.4
royston_ser-22,die_area_um2,15623.6
royston_ser-22,excepted_endpoints,202
royston_ser-22,exceptions,8
royston_ser-22,hold_slack_ns,0.005132
royston_ser-22,max_delays_ns,0.833
royston_ser-22,period_ns,0.83334
royston_ser-22,power_mw,38.5339
royston_ser-22,setup_slack_ns,0.027803
royston_ser-22,synth_cells,39315
royston_ser-22,timed_endpoints,26384
royston_ser-22,wire_length_um,372451
royston_ser-eco,bench_frame_interval_smp,8
royston_ser-eco,bench_idle_from_ns,17174.6
royston_ser-eco,bench_idle_to_ns,24006.7
royston_ser-eco,cell_area_um2,6867.06
royston_ser-eco,core_area_um2,14534.4
royston_ser-eco,die_area_um2,15623.6
royston_ser-eco,excepted_endpoints,190
royston_ser-eco,exceptions,8
royston_ser-eco,hold_slack_ns,0.003175
royston_ser-eco,max_delays_ns,0.833
royston_ser-eco,period_ns,0.83334
royston_ser-eco,power_mw,39.2923
royston_ser-eco,setup_slack_ns,0.022634
royston_ser-eco,synth_cells,38905
royston_ser-eco,timed_endpoints,26324
royston_ser-eco,wire_length_um,381128
royston_ser-eco12,bench_frame_interval_smp,8
royston_ser-eco12,bench_idle_from_ns,17174.6
royston_ser-eco12,bench_idle_to_ns,24006.7
royston_ser-eco12,cell_area_um2,6867.06
royston_ser-eco12,core_area_um2,14534.4
royston_ser-eco12,die_area_um2,15623.6
royston_ser-eco12,excepted_endpoints,190
royston_ser-eco12,exceptions,8
royston_ser-eco12,hold_slack_ns,0.003175
royston_ser-eco12,max_delays_ns,0.833
royston_ser-eco12,period_ns,0.83334
royston_ser-eco12,power_mw,39.2927
royston_ser-eco12,setup_slack_ns,0.021989
royston_ser-eco12,synth_cells,39331
royston_ser-eco12,timed_endpoints,26324
royston_ser-eco12,wire_length_um,381114
