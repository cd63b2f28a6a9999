name,figure,value
vcr,bench_rename_groups_per_cycle,0.9925
vcr,bench_restore_cycles,6
vcr,bench_single_thread_groups_per_cycle,0.997
vcr,cell_area_um2,9367.42
vcr,core_area_um2,22525.5
vcr,die_area_um2,24186.5
vcr,excepted_endpoints,0
vcr,exceptions,2
vcr,hold_slack_ns,0.010601
vcr,period_ns,1.1111
vcr,power_mw,80.6725
vcr,setup_slack_ns,0.064434
vcr,synth_cells,55704
vcr,timed_endpoints,57766
vcr,wire_length_um,573314
vcr_compact,bench_rename_groups_per_cycle,0.9925
vcr_compact,bench_restore_cycles,6
vcr_compact,bench_single_thread_groups_per_cycle,0.997
vcr_compact,cell_area_um2,9444.4
vcr_compact,core_area_um2,17636
vcr_compact,die_area_um2,19110.3
vcr_compact,excepted_endpoints,0
vcr_compact,exceptions,2
vcr_compact,hold_slack_ns,0.010837
vcr_compact,period_ns,1.1111
vcr_compact,power_mw,81.0294
vcr_compact,setup_slack_ns,0.022899
vcr_compact,synth_cells,55823
vcr_compact,timed_endpoints,57766
vcr_compact,wire_length_um,545257
vcr_eco,bench_rename_groups_per_cycle,0.9925
vcr_eco,bench_restore_cycles,6
vcr_eco,bench_single_thread_groups_per_cycle,0.997
vcr_eco,cell_area_um2,9386.37
vcr_eco,core_area_um2,22525.5
vcr_eco,die_area_um2,24186.5
vcr_eco,excepted_endpoints,0
vcr_eco,exceptions,2
vcr_eco,hold_slack_ns,0.010383
vcr_eco,period_ns,1.1111
vcr_eco,power_mw,81.0501
vcr_eco,setup_slack_ns,0.055933
vcr_eco,synth_cells,55704
vcr_eco,timed_endpoints,57766
vcr_eco,wire_length_um,574176
vcr_fast,bench_rename_groups_per_cycle,0.9925
vcr_fast,bench_restore_cycles,6
vcr_fast,bench_single_thread_groups_per_cycle,0.997
vcr_fast,cell_area_um2,9437.15
vcr_fast,core_area_um2,22525.5
vcr_fast,die_area_um2,24186.5
vcr_fast,excepted_endpoints,0
vcr_fast,exceptions,2
vcr_fast,hold_slack_ns,0.007625
vcr_fast,period_ns,1
vcr_fast,power_mw,90.0745
vcr_fast,setup_slack_ns,0.01368
vcr_fast,synth_cells,56057
vcr_fast,timed_endpoints,57766
vcr_fast,wire_length_um,551312
vcr_lp,bench_rename_groups_per_cycle,0.9925
vcr_lp,bench_restore_cycles,6
vcr_lp,bench_single_thread_groups_per_cycle,0.997
vcr_lp,cell_area_um2,9894.06
vcr_lp,core_area_um2,22525.5
vcr_lp,die_area_um2,24186.5
vcr_lp,excepted_endpoints,0
vcr_lp,exceptions,2
vcr_lp,hold_slack_ns,0.008978
vcr_lp,period_ns,1.1111
vcr_lp,power_mw,71.9451
vcr_lp,setup_slack_ns,0.032871
vcr_lp,synth_cells,58813
vcr_lp,timed_endpoints,60766
vcr_lp,wire_length_um,613315
