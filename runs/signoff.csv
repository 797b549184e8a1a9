name,figure,value
ssa,bench_cycles_per_shot,3.426
ssa,bench_discarded_acks,0
ssa,bench_longest_pause_cycles,2536
ssa,bench_r2_segment0_cycles_per_shot,1
ssa,bench_r2_segment1_cycles_per_shot,1
ssa,bench_r2_segment2_cycles_per_shot,1
ssa,bench_r2_segment3_cycles_per_shot,1.015
ssa,bench_r8_touching_pairs,6
ssa,bench_resets_with_output,21
ssa,bench_touching_pairs,2
ssa,cell_area_um2,9704.07
ssa,core_area_um2,47656.3
ssa,die_area_um2,49614
ssa,excepted_endpoints,310
ssa,exceptions,17
ssa,hold_slack_ns,0.006683
ssa,max_delays_ns,11.0776
ssa,period_ns,1.0776
ssa,power_mw,83.772
ssa,setup_slack_ns,0.031045
ssa,synth_cells,54688
ssa,timed_endpoints,56101
ssa,wire_length_um,747466
ssa_960,bench_cycles_per_shot,3.426
ssa_960,bench_discarded_acks,0
ssa_960,bench_longest_pause_cycles,2536
ssa_960,bench_r2_segment0_cycles_per_shot,1
ssa_960,bench_r2_segment1_cycles_per_shot,1
ssa_960,bench_r2_segment2_cycles_per_shot,1
ssa_960,bench_r2_segment3_cycles_per_shot,1.015
ssa_960,bench_r8_touching_pairs,6
ssa_960,bench_resets_with_output,21
ssa_960,bench_touching_pairs,2
ssa_960,cell_area_um2,9704.16
ssa_960,changed_cells_pct,0.0164785
ssa_960,core_area_um2,47656.3
ssa_960,die_area_um2,49614
ssa_960,excepted_endpoints,310
ssa_960,exceptions,17
ssa_960,hold_slack_ns,0.006683
ssa_960,max_delays_ns,11.0417
ssa_960,period_ns,1.0417
ssa_960,power_mw,85.2821
ssa_960,setup_slack_ns,0.010875
ssa_960,synth_cells,54688
ssa_960,timed_endpoints,56101
ssa_960,wire_length_um,747404
ssa_960_m1,bench_cycles_per_shot,3.426
ssa_960_m1,bench_discarded_acks,0
ssa_960_m1,bench_longest_pause_cycles,2536
ssa_960_m1,bench_r2_segment0_cycles_per_shot,1
ssa_960_m1,bench_r2_segment1_cycles_per_shot,1
ssa_960_m1,bench_r2_segment2_cycles_per_shot,1
ssa_960_m1,bench_r2_segment3_cycles_per_shot,1.015
ssa_960_m1,bench_r8_touching_pairs,6
ssa_960_m1,bench_resets_with_output,21
ssa_960_m1,bench_touching_pairs,2
ssa_960_m1,cell_area_um2,9704.16
ssa_960_m1,core_area_um2,47656.3
ssa_960_m1,die_area_um2,49614
ssa_960_m1,excepted_endpoints,310
ssa_960_m1,exceptions,17
ssa_960_m1,hold_slack_ns,0.006652
ssa_960_m1,max_delays_ns,11.0417
ssa_960_m1,period_ns,1.0417
ssa_960_m1,power_mw,85.2822
ssa_960_m1,setup_slack_ns,0.01079
ssa_960_m1,synth_cells,54265
ssa_960_m1,timed_endpoints,56103
ssa_960_m1,wire_length_um,747570
