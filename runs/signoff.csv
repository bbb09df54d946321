name,figure,value
attn_bank,bench_cycles_per_pair,16.125
attn_bank,bench_lanes,4
attn_bank,bench_latency_cycles_per_pair,16.5856
attn_bank,bench_mbist_cycles,5126
attn_bank,bench_mixed_cycles_per_pair,17.609
attn_bank,bench_peak_cycles,2064
attn_bank,bench_peak_from_ns,1225.87
attn_bank,bench_peak_gap_cycles,16
attn_bank,bench_peak_to_ns,3288.87
attn_bank,cell_area_um2,7135.89
attn_bank,core_area_um2,27152.8
attn_bank,die_area_um2,27869.3
attn_bank,excepted_endpoints,0
attn_bank,exceptions,2
attn_bank,hold_slack_ns,0.003719
attn_bank,period_ns,1
attn_bank,power_mw,86.675
attn_bank,setup_slack_ns,0.005768
attn_bank,synth_cells,45841
attn_bank,timed_endpoints,47097
attn_bank,wire_length_um,354412
attn_top,bench_cycles_per_pair,16.125
attn_top,bench_lanes,4
attn_top,bench_latency_cycles_per_pair,16.5856
attn_top,bench_mbist_cycles,5126
attn_top,bench_mixed_cycles_per_pair,17.609
attn_top,bench_peak_cycles,2064
attn_top,bench_peak_from_ns,1225.87
attn_top,bench_peak_gap_cycles,16
attn_top,bench_peak_to_ns,3288.87
attn_top,cell_area_um2,6066.2
attn_top,core_area_um2,148059
attn_top,die_area_um2,149737
attn_top,excepted_endpoints,636
attn_top,exceptions,30
attn_top,hold_slack_ns,-0.010659
attn_top,max_delays_ns,11
attn_top,pair_cycles_over_ideal,1.00781
attn_top,period_ns,1
attn_top,power_mw,404.166
attn_top,setup_slack_ns,-0.066292
attn_top,synth_cells,32467
attn_top,timed_endpoints,47468
attn_top,wire_length_um,702076
