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
ssa,cell_area_um2,9576.8
ssa,core_area_um2,47656.3
ssa,die_area_um2,49614
ssa,excepted_endpoints,310
ssa,exceptions,17
ssa,hold_slack_ns,0.006803
ssa,max_delays_ns,11.0776
ssa,period_ns,1.0776
ssa,power_mw,83.3428
ssa,setup_slack_ns,0.020172
ssa,synth_cells,54688
ssa,timed_endpoints,55779
ssa,wire_length_um,741720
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
ssa_960,cell_area_um2,9576.99
ssa_960,changed_cells_pct,0.0334935
ssa_960,core_area_um2,47656.3
ssa_960,die_area_um2,49614
ssa_960,excepted_endpoints,310
ssa_960,exceptions,17
ssa_960,hold_slack_ns,0.006803
ssa_960,max_delays_ns,11.0417
ssa_960,period_ns,1.0417
ssa_960,power_mw,84.8384
ssa_960,setup_slack_ns,0.013866
ssa_960,synth_cells,54688
ssa_960,timed_endpoints,55779
ssa_960,wire_length_um,741740
