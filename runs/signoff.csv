name,figure,value
bme,bench_block_cycles,498
bme,bench_power_from_ns,1006
bme,bench_power_to_ns,10547
bme,cell_area_um2,11462.6
bme,core_area_um2,24042.5
bme,die_area_um2,24730.8
bme,excepted_endpoints,1184
bme,exceptions,16
bme,hold_slack_ns,0.002928
bme,max_delays_ns,10.833
bme,period_ns,0.833
bme,power_mw,140.937
bme,setup_slack_ns,0.018292
bme,synth_cells,69207
bme,timed_endpoints,47086
bme,wire_length_um,476358
bme_compact,bench_block_cycles,498
bme_compact,bench_power_from_ns,1006
bme_compact,bench_power_to_ns,10547
bme_compact,cell_area_um2,11498.3
bme_compact,core_area_um2,21556.8
bme_compact,die_area_um2,22208.8
bme_compact,excepted_endpoints,1184
bme_compact,exceptions,16
bme_compact,hold_slack_ns,0.00971
bme_compact,max_delays_ns,10.833
bme_compact,period_ns,0.833
bme_compact,power_mw,141.065
bme_compact,setup_slack_ns,0.023297
bme_compact,synth_cells,69207
bme_compact,timed_endpoints,47086
bme_compact,wire_length_um,444462
bme_compact_eco,bench_block_cycles,498
bme_compact_eco,bench_power_from_ns,1006
bme_compact_eco,bench_power_to_ns,10547
bme_compact_eco,cell_area_um2,11505.5
bme_compact_eco,core_area_um2,21556.8
bme_compact_eco,die_area_um2,22208.8
bme_compact_eco,excepted_endpoints,1192
bme_compact_eco,exceptions,16
bme_compact_eco,hold_slack_ns,0.010089
bme_compact_eco,max_delays_ns,10.833
bme_compact_eco,period_ns,0.833
bme_compact_eco,power_mw,140.345
bme_compact_eco,setup_slack_ns,0.002034
bme_compact_eco,synth_cells,66074
bme_compact_eco,timed_endpoints,47106
bme_compact_eco,wire_length_um,445863
bme_compact_metal,bench_block_cycles,498
bme_compact_metal,bench_power_from_ns,1006
bme_compact_metal,bench_power_to_ns,10547
bme_compact_metal,cell_area_um2,11590
bme_compact_metal,core_area_um2,21556.8
bme_compact_metal,die_area_um2,22208.8
bme_compact_metal,excepted_endpoints,3022
bme_compact_metal,exceptions,20
bme_compact_metal,hold_slack_ns,0.010092
bme_compact_metal,max_delays_ns,16.833
bme_compact_metal,period_ns,0.833
bme_compact_metal,power_mw,140.368
bme_compact_metal,setup_slack_ns,0.004945
bme_compact_metal,synth_cells,66074
bme_compact_metal,timed_endpoints,94210
bme_compact_metal,wire_length_um,447623
bme_compact_recovery,bench_block_cycles,498
bme_compact_recovery,bench_power_from_ns,1006
bme_compact_recovery,bench_power_to_ns,10547
bme_compact_recovery,cell_area_um2,11498.3
bme_compact_recovery,core_area_um2,21556.8
bme_compact_recovery,die_area_um2,22208.8
bme_compact_recovery,excepted_endpoints,1184
bme_compact_recovery,exceptions,16
bme_compact_recovery,hold_slack_ns,0.01009
bme_compact_recovery,max_delays_ns,10.833
bme_compact_recovery,period_ns,0.833
bme_compact_recovery,power_mw,140.608
bme_compact_recovery,setup_slack_ns,0.002036
bme_compact_recovery,synth_cells,79483
bme_compact_recovery,timed_endpoints,47086
bme_compact_recovery,wire_length_um,444462
bme_compact_spare,bench_block_cycles,498
bme_compact_spare,bench_power_from_ns,1006
bme_compact_spare,bench_power_to_ns,10547
bme_compact_spare,cell_area_um2,11590
bme_compact_spare,core_area_um2,21556.8
bme_compact_spare,die_area_um2,22208.8
bme_compact_spare,excepted_endpoints,3004
bme_compact_spare,exceptions,20
bme_compact_spare,hold_slack_ns,0.010114
bme_compact_spare,max_delays_ns,16.833
bme_compact_spare,period_ns,0.833
bme_compact_spare,power_mw,140.629
bme_compact_spare,setup_slack_ns,0.005001
bme_compact_spare,synth_cells,69207
bme_compact_spare,timed_endpoints,94170
bme_compact_spare,wire_length_um,445784
bme_fast,bench_block_cycles,498
bme_fast,bench_power_from_ns,945
bme_fast,bench_power_to_ns,9753
bme_fast,cell_area_um2,11665.4
bme_fast,core_area_um2,21556.8
bme_fast,die_area_um2,22208.8
bme_fast,excepted_endpoints,1184
bme_fast,exceptions,16
bme_fast,hold_slack_ns,0.003843
bme_fast,max_delays_ns,10.769
bme_fast,period_ns,0.769
bme_fast,power_mw,152.825
bme_fast,setup_slack_ns,0.017537
bme_fast,synth_cells,69762
bme_fast,timed_endpoints,47086
bme_fast,wire_length_um,443566
bme_fast_eco,bench_block_cycles,498
bme_fast_eco,bench_power_from_ns,945
bme_fast_eco,bench_power_to_ns,9753
bme_fast_eco,cell_area_um2,11672.6
bme_fast_eco,core_area_um2,21556.8
bme_fast_eco,die_area_um2,22208.8
bme_fast_eco,excepted_endpoints,1192
bme_fast_eco,exceptions,16
bme_fast_eco,hold_slack_ns,0.009228
bme_fast_eco,max_delays_ns,10.769
bme_fast_eco,period_ns,0.769
bme_fast_eco,power_mw,151.567
bme_fast_eco,setup_slack_ns,0.00203
bme_fast_eco,synth_cells,70350
bme_fast_eco,timed_endpoints,47106
bme_fast_eco,wire_length_um,445022
bme_fast_metal,bench_block_cycles,498
bme_fast_metal,bench_power_from_ns,945
bme_fast_metal,bench_power_to_ns,9753
bme_fast_metal,cell_area_um2,11757.1
bme_fast_metal,core_area_um2,21556.8
bme_fast_metal,die_area_um2,22208.8
bme_fast_metal,excepted_endpoints,3022
bme_fast_metal,exceptions,20
bme_fast_metal,hold_slack_ns,0.009265
bme_fast_metal,max_delays_ns,16.769
bme_fast_metal,period_ns,0.769
bme_fast_metal,power_mw,151.595
bme_fast_metal,setup_slack_ns,0.001896
bme_fast_metal,synth_cells,70350
bme_fast_metal,timed_endpoints,94210
bme_fast_metal,wire_length_um,446994
bme_fast_recovery,bench_block_cycles,498
bme_fast_recovery,bench_power_from_ns,945
bme_fast_recovery,bench_power_to_ns,9753
bme_fast_recovery,cell_area_um2,11665.4
bme_fast_recovery,core_area_um2,21556.8
bme_fast_recovery,die_area_um2,22208.8
bme_fast_recovery,excepted_endpoints,1184
bme_fast_recovery,exceptions,16
bme_fast_recovery,hold_slack_ns,0.009227
bme_fast_recovery,max_delays_ns,10.769
bme_fast_recovery,period_ns,0.769
bme_fast_recovery,power_mw,152.087
bme_fast_recovery,setup_slack_ns,0.00201
bme_fast_recovery,synth_cells,81201
bme_fast_recovery,timed_endpoints,47086
bme_fast_recovery,wire_length_um,443566
bme_fast_spare,bench_block_cycles,498
bme_fast_spare,bench_power_from_ns,945
bme_fast_spare,bench_power_to_ns,9753
bme_fast_spare,cell_area_um2,11757.1
bme_fast_spare,core_area_um2,21556.8
bme_fast_spare,die_area_um2,22208.8
bme_fast_spare,excepted_endpoints,3004
bme_fast_spare,exceptions,20
bme_fast_spare,hold_slack_ns,0.009264
bme_fast_spare,max_delays_ns,16.769
bme_fast_spare,period_ns,0.769
bme_fast_spare,power_mw,152.116
bme_fast_spare,setup_slack_ns,0.002639
bme_fast_spare,synth_cells,69762
bme_fast_spare,timed_endpoints,94170
bme_fast_spare,wire_length_um,445022
bme_recovery,bench_block_cycles,498
bme_recovery,bench_power_from_ns,1006
bme_recovery,bench_power_to_ns,10547
bme_recovery,cell_area_um2,11462.6
bme_recovery,core_area_um2,24042.5
bme_recovery,die_area_um2,24730.8
bme_recovery,excepted_endpoints,1184
bme_recovery,exceptions,16
bme_recovery,hold_slack_ns,0.002928
bme_recovery,max_delays_ns,10.833
bme_recovery,period_ns,0.833
bme_recovery,power_mw,140.544
bme_recovery,setup_slack_ns,0.00205
bme_recovery,synth_cells,79208
bme_recovery,timed_endpoints,47086
bme_recovery,wire_length_um,476358
