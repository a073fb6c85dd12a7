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
