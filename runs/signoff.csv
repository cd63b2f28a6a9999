name,figure,value
vcr,bench_rename_groups_per_cycle,0.9925
vcr,bench_restore_cycles,6
vcr,bench_single_thread_groups_per_cycle,0.997
vcr,cell_area_um2,9421.16
vcr,core_area_um2,22525.5
vcr,die_area_um2,24186.5
vcr,excepted_endpoints,0
vcr,exceptions,1
vcr,hold_slack_ns,0.011225
vcr,period_ns,1.1111
vcr,power_mw,80.8332
vcr,setup_slack_ns,0.047941
vcr,synth_cells,56059
vcr,timed_endpoints,71624
vcr,wire_length_um,538761
vcr_compact,bench_rename_groups_per_cycle,0.9925
vcr_compact,bench_restore_cycles,6
vcr_compact,bench_single_thread_groups_per_cycle,0.997
vcr_compact,cell_area_um2,9838.31
vcr_compact,core_area_um2,17636
vcr_compact,die_area_um2,19110.3
vcr_compact,excepted_endpoints,0
vcr_compact,exceptions,1
vcr_compact,hold_slack_ns,0.007436
vcr_compact,period_ns,1.1111
vcr_compact,power_mw,81.0785
vcr_compact,setup_slack_ns,0.060734
vcr_compact,synth_cells,56690
vcr_compact,timed_endpoints,71624
vcr_compact,wire_length_um,500263
vcr_eco,bench_rename_groups_per_cycle,0.9925
vcr_eco,bench_restore_cycles,6
vcr_eco,bench_single_thread_groups_per_cycle,0.997
vcr_eco,cell_area_um2,9443.5
vcr_eco,core_area_um2,22525.5
vcr_eco,die_area_um2,24186.5
vcr_eco,excepted_endpoints,0
vcr_eco,exceptions,1
vcr_eco,hold_slack_ns,0.011317
vcr_eco,period_ns,1.1111
vcr_eco,power_mw,81.1939
vcr_eco,setup_slack_ns,0.035601
vcr_eco,synth_cells,56059
vcr_eco,timed_endpoints,71624
vcr_eco,wire_length_um,539589
vcr_fast,bench_rename_groups_per_cycle,0.9925
vcr_fast,bench_restore_cycles,6
vcr_fast,bench_single_thread_groups_per_cycle,0.997
vcr_fast,cell_area_um2,9398.89
vcr_fast,core_area_um2,22525.5
vcr_fast,die_area_um2,24186.5
vcr_fast,excepted_endpoints,0
vcr_fast,exceptions,1
vcr_fast,hold_slack_ns,0.007901
vcr_fast,period_ns,1
vcr_fast,power_mw,89.825
vcr_fast,setup_slack_ns,0.012936
vcr_fast,synth_cells,56416
vcr_fast,timed_endpoints,71624
vcr_fast,wire_length_um,549320
vcr_lp,bench_rename_groups_per_cycle,0.9925
vcr_lp,bench_restore_cycles,6
vcr_lp,bench_single_thread_groups_per_cycle,0.997
vcr_lp,cell_area_um2,9960.08
vcr_lp,core_area_um2,22525.5
vcr_lp,die_area_um2,24186.5
vcr_lp,excepted_endpoints,0
vcr_lp,exceptions,1
vcr_lp,hold_slack_ns,0.008576
vcr_lp,period_ns,1.1111
vcr_lp,power_mw,71.9977
vcr_lp,setup_slack_ns,0.047738
vcr_lp,synth_cells,58613
vcr_lp,timed_endpoints,75542
vcr_lp,wire_length_um,608731
