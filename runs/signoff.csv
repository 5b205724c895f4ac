name,figure,value
goldfinch_lba,bench_activity_end_ns,15201
goldfinch_lba,bench_activity_start_ns,425
goldfinch_lba,bench_cas_rate_permille,500
goldfinch_lba,bench_cycles,13265
goldfinch_lba,bench_handoff_core_cycles,10
goldfinch_lba,bench_handoff_stream_rate_permille,1000
goldfinch_lba,bench_hit_rate_permille,1000
goldfinch_lba,bench_snoop_hit_rate_permille,750
goldfinch_lba,cell_area_um2,11656.5
goldfinch_lba,core_area_um2,30130.4
goldfinch_lba,die_area_um2,32028.9
goldfinch_lba,excepted_endpoints,32
goldfinch_lba,exceptions,8
goldfinch_lba,hold_slack_ns,0.004967
goldfinch_lba,max_delays_ns,1.088
goldfinch_lba,period_ns,1.176
goldfinch_lba,power_mw,35.7642
goldfinch_lba,setup_slack_ns,0.011272
goldfinch_lba,synth_cells,61860
goldfinch_lba,timed_endpoints,60988
goldfinch_lba,wire_length_um,850854
