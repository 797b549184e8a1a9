name,figure,value
ssa,bench_cycles_per_shot,3.399
ssa,bench_discarded_acks,0
ssa,bench_longest_pause_cycles,2192
ssa,bench_r2_segment0_cycles_per_shot,1
ssa,bench_r2_segment1_cycles_per_shot,1
ssa,bench_r2_segment2_cycles_per_shot,1
ssa,bench_r2_segment3_cycles_per_shot,1.015
ssa,bench_r8_touching_pairs,4
ssa,bench_resets_with_output,31
ssa,bench_touching_pairs,1
ssa,cell_area_um2,9929.77
ssa,core_area_um2,47656.3
ssa,die_area_um2,49614
ssa,excepted_endpoints,310
ssa,exceptions,17
ssa,hold_slack_ns,0.007793
ssa,max_delays_ns,11.0776
ssa,period_ns,1.0776
ssa,power_mw,84.2201
ssa,setup_slack_ns,0.014715
ssa,synth_cells,56374
ssa,timed_endpoints,56655
ssa,wire_length_um,764433
ssa_960,bench_cycles_per_shot,3.399
ssa_960,bench_discarded_acks,0
ssa_960,bench_longest_pause_cycles,2192
ssa_960,bench_r2_segment0_cycles_per_shot,1
ssa_960,bench_r2_segment1_cycles_per_shot,1
ssa_960,bench_r2_segment2_cycles_per_shot,1
ssa_960,bench_r2_segment3_cycles_per_shot,1.015
ssa_960,bench_r8_touching_pairs,4
ssa_960,bench_resets_with_output,31
ssa_960,bench_touching_pairs,1
ssa_960,cell_area_um2,9929.97
ssa_960,changed_cells_pct,0.192049
ssa_960,core_area_um2,47656.3
ssa_960,die_area_um2,49614
ssa_960,excepted_endpoints,310
ssa_960,exceptions,17
ssa_960,hold_slack_ns,0.007798
ssa_960,max_delays_ns,11.0417
ssa_960,period_ns,1.0417
ssa_960,power_mw,85.7456
ssa_960,setup_slack_ns,0.016553
ssa_960,synth_cells,56374
ssa_960,timed_endpoints,56655
ssa_960,wire_length_um,764503
ssa_960_m1,bench_cycles_per_shot,3.399
ssa_960_m1,bench_discarded_acks,0
ssa_960_m1,bench_longest_pause_cycles,2192
ssa_960_m1,bench_r2_segment0_cycles_per_shot,1
ssa_960_m1,bench_r2_segment1_cycles_per_shot,1
ssa_960_m1,bench_r2_segment2_cycles_per_shot,1
ssa_960_m1,bench_r2_segment3_cycles_per_shot,1.015
ssa_960_m1,bench_r8_touching_pairs,4
ssa_960_m1,bench_resets_with_output,31
ssa_960_m1,bench_touching_pairs,1
ssa_960_m1,cell_area_um2,9929.97
ssa_960_m1,core_area_um2,47656.3
ssa_960_m1,die_area_um2,49614
ssa_960_m1,excepted_endpoints,310
ssa_960_m1,exceptions,17
ssa_960_m1,hold_slack_ns,0.007798
ssa_960_m1,max_delays_ns,11.0417
ssa_960_m1,period_ns,1.0417
ssa_960_m1,power_mw,85.7459
ssa_960_m1,setup_slack_ns,0.016552
ssa_960_m1,synth_cells,56426
ssa_960_m1,timed_endpoints,56657
ssa_960_m1,wire_length_um,764705
