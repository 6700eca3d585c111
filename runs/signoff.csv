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
