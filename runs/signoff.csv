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
