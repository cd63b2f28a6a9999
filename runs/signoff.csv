name,figure,value
vcr,bench_rename_groups_per_cycle,0.9925
vcr,bench_restore_cycles,6
vcr,bench_single_thread_groups_per_cycle,0.997
vcr,cell_area_um2,9425.77
vcr,core_area_um2,22525.5
vcr,die_area_um2,24186.5
vcr,excepted_endpoints,0
vcr,exceptions,2
vcr,hold_slack_ns,0.005015
vcr,period_ns,1.1111
vcr,power_mw,80.3894
vcr,setup_slack_ns,0.064533
vcr,synth_cells,55704
vcr,timed_endpoints,57766
vcr,wire_length_um,519899
