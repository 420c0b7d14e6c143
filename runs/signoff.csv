name,figure,value
vlrb_part,bench_disp_ready_after_free,2
vlrb_part,bench_fill_stall_pct,1.315
vlrb_part,bench_fill_to_lane_cycles,9
vlrb_part,bench_fills_per_cycle,2
vlrb_part,bench_ready_to_lane_cycles,6
vlrb_part,cell_area_um2,8020.81
vlrb_part,core_area_um2,30612.2
vlrb_part,die_area_um2,30612.2
vlrb_part,excepted_endpoints,0
vlrb_part,exceptions,4
vlrb_part,hold_slack_ns,0.00557
vlrb_part,period_ns,0.676
vlrb_part,power_mw,63.9641
vlrb_part,setup_slack_ns,0.009517
vlrb_part,synth_cells,32602
vlrb_part,timed_endpoints,51590
vlrb_part,wire_length_um,733826
vlrb_top,bench_disp_ready_after_free,2
vlrb_top,bench_fill_stall_pct,1.315
vlrb_top,bench_fill_to_lane_cycles,9
vlrb_top,bench_fills_per_cycle,2
vlrb_top,bench_ready_to_lane_cycles,6
vlrb_top,cell_area_um2,8317.39
vlrb_top,core_area_um2,212672
vlrb_top,die_area_um2,212672
vlrb_top,excepted_endpoints,1252
vlrb_top,exceptions,12
vlrb_top,hold_slack_ns,0.014787
vlrb_top,max_delays_ns,0.676
vlrb_top,period_ns,0.676
vlrb_top,power_mw,374.832
vlrb_top,setup_slack_ns,0.019042
vlrb_top,synth_cells,31529
vlrb_top,timed_endpoints,56649
vlrb_top,wire_length_um,1.39191e+06
vlrb_top_b0,bench_disp_ready_after_free,2
vlrb_top_b0,bench_fill_stall_pct,1.315
vlrb_top_b0,bench_fill_to_lane_cycles,9
vlrb_top_b0,bench_fills_per_cycle,2
vlrb_top_b0,bench_ready_to_lane_cycles,6
vlrb_top_b0,cell_area_um2,8277.46
vlrb_top_b0,core_area_um2,212672
vlrb_top_b0,die_area_um2,212672
vlrb_top_b0,excepted_endpoints,1252
vlrb_top_b0,exceptions,12
vlrb_top_b0,hold_slack_ns,0.007859
vlrb_top_b0,max_delays_ns,0.676
vlrb_top_b0,period_ns,0.676
vlrb_top_b0,power_mw,376.288
vlrb_top_b0,setup_slack_ns,0.002365
vlrb_top_b0,synth_cells,31529
vlrb_top_b0,timed_endpoints,56649
vlrb_top_b0,wire_length_um,1.49838e+06
