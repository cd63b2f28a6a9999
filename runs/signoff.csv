name,figure,value
vcr,bench_rename_groups_per_cycle,0.9925
vcr,bench_restore_cycles,6
vcr,bench_single_thread_groups_per_cycle,0.997
vcr,cell_area_um2,9435.33
vcr,core_area_um2,22525.5
vcr,die_area_um2,24186.5
vcr,excepted_endpoints,0
vcr,exceptions,1
vcr,hold_slack_ns,0.00759
vcr,period_ns,1.1111
vcr,power_mw,81.3841
vcr,setup_slack_ns,0.044447
vcr,synth_cells,56083
vcr,timed_endpoints,71634
vcr,wire_length_um,559050
vcr_compact,bench_rename_groups_per_cycle,0.9925
vcr_compact,bench_restore_cycles,6
vcr_compact,bench_single_thread_groups_per_cycle,0.997
vcr_compact,cell_area_um2,9399.49
vcr_compact,core_area_um2,17636
vcr_compact,die_area_um2,19110.3
vcr_compact,excepted_endpoints,0
vcr_compact,exceptions,1
vcr_compact,hold_slack_ns,0.01036
vcr_compact,period_ns,1.1111
vcr_compact,power_mw,80.7497
vcr_compact,setup_slack_ns,0.049475
vcr_compact,synth_cells,56562
vcr_compact,timed_endpoints,71634
vcr_compact,wire_length_um,509752
vcr_eco,bench_rename_groups_per_cycle,0.9925
vcr_eco,bench_restore_cycles,6
vcr_eco,bench_single_thread_groups_per_cycle,0.997
vcr_eco,cell_area_um2,9450.42
vcr_eco,core_area_um2,22525.5
vcr_eco,die_area_um2,24186.5
vcr_eco,excepted_endpoints,0
vcr_eco,exceptions,1
vcr_eco,hold_slack_ns,0.007594
vcr_eco,period_ns,1.1111
vcr_eco,power_mw,81.7507
vcr_eco,setup_slack_ns,0.03397
vcr_eco,synth_cells,56083
vcr_eco,timed_endpoints,71634
vcr_eco,wire_length_um,559569
vcr_fast,bench_rename_groups_per_cycle,0.9925
vcr_fast,bench_restore_cycles,6
vcr_fast,bench_single_thread_groups_per_cycle,0.997
vcr_fast,cell_area_um2,9829.43
vcr_fast,core_area_um2,22525.5
vcr_fast,die_area_um2,24186.5
vcr_fast,excepted_endpoints,0
vcr_fast,exceptions,1
vcr_fast,hold_slack_ns,0.006964
vcr_fast,period_ns,1
vcr_fast,power_mw,90.897
vcr_fast,setup_slack_ns,0.014516
vcr_fast,synth_cells,56259
vcr_fast,timed_endpoints,71634
vcr_fast,wire_length_um,558556
vcr_lp,bench_rename_groups_per_cycle,0.9925
vcr_lp,bench_restore_cycles,6
vcr_lp,bench_single_thread_groups_per_cycle,0.997
vcr_lp,cell_area_um2,10456.7
vcr_lp,core_area_um2,22525.5
vcr_lp,die_area_um2,24186.5
vcr_lp,excepted_endpoints,0
vcr_lp,exceptions,1
vcr_lp,hold_slack_ns,0.004478
vcr_lp,period_ns,1.1111
vcr_lp,power_mw,72.5268
vcr_lp,setup_slack_ns,0.047361
vcr_lp,synth_cells,58917
vcr_lp,timed_endpoints,75552
vcr_lp,wire_length_um,627500
