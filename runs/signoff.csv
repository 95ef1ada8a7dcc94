name,figure,value
ddu_bank,bench_fields_per_kcycle,1000
ddu_bank,bench_hit_latency_cycles,16
ddu_bank,bench_mbist_cycles,5131
ddu_bank,cell_area_um2,4059.01
ddu_bank,core_area_um2,15778.3
ddu_bank,die_area_um2,16389.1
ddu_bank,excepted_endpoints,0
ddu_bank,exceptions,5
ddu_bank,hold_slack_ns,0.007964
ddu_bank,period_ns,0.941
ddu_bank,power_mw,36.8047
ddu_bank,setup_slack_ns,0.117675
ddu_bank,synth_cells,19102
ddu_bank,timed_endpoints,42219
ddu_bank,wire_length_um,266843
ddu_bank_spares,bench_fields_per_kcycle,1000
ddu_bank_spares,bench_hit_latency_cycles,16
ddu_bank_spares,bench_mbist_cycles,5131
ddu_bank_spares,cell_area_um2,4090.51
ddu_bank_spares,core_area_um2,15778.3
ddu_bank_spares,die_area_um2,16389.1
ddu_bank_spares,excepted_endpoints,0
ddu_bank_spares,exceptions,5
ddu_bank_spares,hold_slack_ns,0.008106
ddu_bank_spares,period_ns,0.941
ddu_bank_spares,power_mw,36.8049
ddu_bank_spares,setup_slack_ns,0.113617
ddu_bank_spares,synth_cells,19102
ddu_bank_spares,timed_endpoints,42219
ddu_bank_spares,wire_length_um,267046
ddu_top,bench_fields_per_kcycle,1000
ddu_top,bench_hit_latency_cycles,16
ddu_top,bench_mbist_cycles,5131
ddu_top,cell_area_um2,7337.94
ddu_top,core_area_um2,109944
ddu_top,die_area_um2,109944
ddu_top,excepted_endpoints,368
ddu_top,exceptions,11
ddu_top,hold_slack_ns,0.004159
ddu_top,max_delays_ns,0.941
ddu_top,period_ns,0.941
ddu_top,power_mw,181.878
ddu_top,setup_slack_ns,0.037225
ddu_top,synth_cells,28686
ddu_top,timed_endpoints,80581
ddu_top,wire_length_um,734078
ddu_top_eco,bench_fields_per_kcycle,1000
ddu_top_eco,bench_hit_latency_cycles,16
ddu_top_eco,bench_mbist_cycles,5131
ddu_top_eco,cell_area_um2,7343.9
ddu_top_eco,core_area_um2,109944
ddu_top_eco,die_area_um2,109944
ddu_top_eco,excepted_endpoints,368
ddu_top_eco,exceptions,11
ddu_top_eco,hold_slack_ns,0.004149
ddu_top_eco,max_delays_ns,0.941
ddu_top_eco,period_ns,0.941
ddu_top_eco,power_mw,181.882
ddu_top_eco,setup_slack_ns,0.036779
ddu_top_eco,synth_cells,28780
ddu_top_eco,timed_endpoints,80581
ddu_top_eco,wire_length_um,734749
ddu_top_rev3,bench_fields_per_kcycle,1000
ddu_top_rev3,bench_hit_latency_cycles,16
ddu_top_rev3,bench_mbist_cycles,5131
ddu_top_rev3,cell_area_um2,7440.35
ddu_top_rev3,core_area_um2,109944
ddu_top_rev3,die_area_um2,109944
ddu_top_rev3,excepted_endpoints,368
ddu_top_rev3,exceptions,11
ddu_top_rev3,hold_slack_ns,0.004128
ddu_top_rev3,max_delays_ns,0.941
ddu_top_rev3,period_ns,0.941
ddu_top_rev3,power_mw,181.886
ddu_top_rev3,setup_slack_ns,0.037106
ddu_top_rev3,synth_cells,28879
ddu_top_rev3,timed_endpoints,80581
ddu_top_rev3,wire_length_um,735624
ddu_top_spares,bench_fields_per_kcycle,1000
ddu_top_spares,bench_hit_latency_cycles,16
ddu_top_spares,bench_mbist_cycles,5131
ddu_top_spares,cell_area_um2,7410.34
ddu_top_spares,core_area_um2,109373
ddu_top_spares,die_area_um2,109373
ddu_top_spares,excepted_endpoints,344
ddu_top_spares,exceptions,11
ddu_top_spares,hold_slack_ns,0.004024
ddu_top_spares,max_delays_ns,0.941
ddu_top_spares,period_ns,0.941
ddu_top_spares,power_mw,181.705
ddu_top_spares,setup_slack_ns,0.036072
ddu_top_spares,synth_cells,28851
ddu_top_spares,timed_endpoints,80581
ddu_top_spares,wire_length_um,726415
