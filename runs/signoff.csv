name,figure,value
ptu,bench_ack_to_completion_cycles,6
ptu,bench_batch1_pte_writes_per_cycle,0.506
ptu,bench_batch255_pte_writes_per_cycle,0.997
ptu,bench_batch256_pte_writes_per_cycle,0.997
ptu,bench_batch257_pte_writes_per_cycle,0.997
ptu,bench_batch300_pte_writes_per_cycle,0.997
ptu,bench_invalidations_per_cycle,0.991
ptu,bench_pte_writes_per_cycle,0.999
ptu,cell_area_um2,14180.4
ptu,core_area_um2,30800.8
ptu,die_area_um2,31584.7
ptu,die_aspect,1.59004
ptu,excepted_endpoints,440
ptu,exceptions,17
ptu,hold_slack_ns,0.004901
ptu,max_delays_ns,11.111
ptu,period_ns,1.111
ptu,power_mw,97.1209
ptu,setup_slack_ns,0.010232
ptu,synth_cells,79167
ptu,timed_endpoints,70983
ptu,wire_length_um,533182
ptu_eco,bench_ack_to_completion_cycles,6
ptu_eco,bench_batch1_pte_writes_per_cycle,0.506
ptu_eco,bench_batch255_pte_writes_per_cycle,0.997
ptu_eco,bench_batch256_pte_writes_per_cycle,0.997
ptu_eco,bench_batch257_pte_writes_per_cycle,0.997
ptu_eco,bench_batch300_pte_writes_per_cycle,0.997
ptu_eco,bench_invalidations_per_cycle,0.991
ptu_eco,bench_pte_writes_per_cycle,0.999
ptu_eco,cell_area_um2,14185.6
ptu_eco,core_area_um2,30800.8
ptu_eco,die_area_um2,31584.7
ptu_eco,die_aspect,1.59004
ptu_eco,excepted_endpoints,440
ptu_eco,exceptions,17
ptu_eco,hold_slack_ns,0.002417
ptu_eco,max_delays_ns,11.111
ptu_eco,period_ns,1.111
ptu_eco,power_mw,97.1275
ptu_eco,setup_slack_ns,0.008141
ptu_eco,synth_cells,101121
ptu_eco,timed_endpoints,70983
ptu_eco,touched_share,0.00207672
ptu_eco,wire_length_um,533250
ptu_eco2,bench_ack_to_completion_cycles,6
ptu_eco2,bench_batch1_pte_writes_per_cycle,0.506
ptu_eco2,bench_batch255_pte_writes_per_cycle,0.997
ptu_eco2,bench_batch256_pte_writes_per_cycle,0.997
ptu_eco2,bench_batch257_pte_writes_per_cycle,0.997
ptu_eco2,bench_batch300_pte_writes_per_cycle,0.997
ptu_eco2,bench_invalidations_per_cycle,0.991
ptu_eco2,bench_pte_writes_per_cycle,0.999
ptu_eco2,cell_area_um2,15049.7
ptu_eco2,core_area_um2,30800.8
ptu_eco2,die_area_um2,31584.7
ptu_eco2,die_aspect,1.59004
ptu_eco2,excepted_endpoints,525
ptu_eco2,exceptions,17
ptu_eco2,hold_slack_ns,0.00433
ptu_eco2,max_delays_ns,11.111
ptu_eco2,period_ns,1.111
ptu_eco2,power_mw,97.8801
ptu_eco2,setup_slack_ns,0.011585
ptu_eco2,synth_cells,79143
ptu_eco2,timed_endpoints,71110
ptu_eco2,wire_length_um,571818
