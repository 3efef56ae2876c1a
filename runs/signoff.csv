name,figure,value
prach_correlator,bench_report_cycles,51151
prach_correlator,bench_tone_cycles,64
prach_correlator,cell_area_um2,5612.95
prach_correlator,core_area_um2,19590.9
prach_correlator,die_area_um2,20263.4
prach_correlator,excepted_endpoints,0
prach_correlator,exceptions,2
prach_correlator,hold_slack_ns,0.004512
prach_correlator,period_ns,0.888
prach_correlator,power_mw,64.223
prach_correlator,setup_slack_ns,-0.002099
prach_correlator,synth_cells,39585
prach_correlator,timed_endpoints,20530
prach_correlator,wire_length_um,280552
prach_correlator_eco,bench_report_cycles,51213
prach_correlator_eco,bench_tone_cycles,64
prach_correlator_eco,cell_area_um2,5250.88
prach_correlator_eco,core_area_um2,19471.9
prach_correlator_eco,die_area_um2,20141.6
prach_correlator_eco,excepted_endpoints,0
prach_correlator_eco,exceptions,2
prach_correlator_eco,hold_slack_ns,0.005593
prach_correlator_eco,period_ns,0.888
prach_correlator_eco,power_mw,63.204
prach_correlator_eco,setup_slack_ns,0.003245
prach_correlator_eco,synth_cells,37743
prach_correlator_eco,timed_endpoints,19698
prach_correlator_eco,wire_length_um,251717
prach_slice,bench_report_cycles,51151
prach_slice,bench_tone_cycles,64
prach_slice,cell_area_um2,2953.24
prach_slice,core_area_um2,4982.39
prach_slice,die_area_um2,5281.85
prach_slice,excepted_endpoints,0
prach_slice,exceptions,2
prach_slice,hold_slack_ns,0.003315
prach_slice,period_ns,0.888
prach_slice,power_mw,20.4844
prach_slice,setup_slack_ns,0.034711
prach_slice,synth_cells,18824
prach_slice,timed_endpoints,10556
prach_slice,wire_length_um,91398.2
prach_top,bench_report_cycles,51213
prach_top,bench_tone_cycles,64
prach_top,cell_area_um2,3426.14
prach_top,core_area_um2,52146.1
prach_top,die_area_um2,52449.5
prach_top,excepted_endpoints,1648
prach_top,exceptions,8
prach_top,hold_slack_ns,0.010032
prach_top,max_delays_ns,8.776
prach_top,period_ns,0.888
prach_top,power_mw,153.399
prach_top,setup_slack_ns,0
prach_top,synth_cells,10837
prach_top,timed_endpoints,25221
prach_top,wire_length_um,258903
prach_top_eco,bench_report_cycles,51213
prach_top_eco,bench_tone_cycles,64
prach_top_eco,cell_area_um2,3426.14
prach_top_eco,core_area_um2,52146.1
prach_top_eco,die_area_um2,52449.5
prach_top_eco,excepted_endpoints,1648
prach_top_eco,exceptions,8
prach_top_eco,hold_slack_ns,0.010032
prach_top_eco,max_delays_ns,8.776
prach_top_eco,period_ns,0.888
prach_top_eco,power_mw,153.399
prach_top_eco,setup_slack_ns,0
prach_top_eco,synth_cells,10837
prach_top_eco,timed_endpoints,25221
prach_top_eco,wire_length_um,258903
