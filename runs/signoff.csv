name,figure,value
vlrb_part,bench_fill_stall_pct,1.315
vlrb_part,bench_fill_to_lane_cycles,9
vlrb_part,bench_fills_per_cycle,2
vlrb_part,bench_ready_to_lane_cycles,6
vlrb_part,cell_area_um2,8058.23
vlrb_part,core_area_um2,30591
vlrb_part,die_area_um2,30591
vlrb_part,excepted_endpoints,0
vlrb_part,exceptions,5
vlrb_part,hold_slack_ns,0.005444
vlrb_part,period_ns,0.676
vlrb_part,power_mw,63.7669
vlrb_part,setup_slack_ns,0.009643
vlrb_part,synth_cells,32303
vlrb_part,timed_endpoints,51589
vlrb_part,wire_length_um,737570
