name,figure,value
blansko_er,bench_cycles,2814
blansko_er,bench_eject_through_wait_cycles,14
blansko_er,bench_entering_single_permille,166
blansko_er,bench_entering_wait_cycles,107
blansko_er,bench_far_flits_after_stop,11
blansko_er,bench_full_rate_permille,1000
blansko_er,bench_full_rate_permille_from_ns,1462
blansko_er,bench_full_rate_permille_to_ns,2462
blansko_er,bench_half_rate_permille,500
blansko_er,bench_half_rate_permille_from_ns,2322
blansko_er,bench_half_rate_permille_to_ns,3322
blansko_er,bench_head_latency_cycles,10
blansko_er,bench_through_single_permille,166
blansko_er,cell_area_um2,5467.46
blansko_er,core_area_um2,45136.5
blansko_er,die_area_um2,46074
blansko_er,excepted_endpoints,2204
blansko_er,exceptions,19
blansko_er,hold_slack_ns,0.023089
blansko_er,max_delays_ns,11
blansko_er,multicycles,-1
blansko_er,period_ns,1
blansko_er,power_mw,136.681
blansko_er,setup_slack_ns,0.013934
blansko_er,synth_cells,26044
blansko_er,timed_endpoints,37431
blansko_er,wire_length_um,422393
er_channel,bench_cycles,2814
er_channel,bench_eject_through_wait_cycles,14
er_channel,bench_entering_single_permille,166
er_channel,bench_entering_wait_cycles,107
er_channel,bench_far_flits_after_stop,11
er_channel,bench_full_rate_permille,1000
er_channel,bench_full_rate_permille_from_ns,1462
er_channel,bench_full_rate_permille_to_ns,2462
er_channel,bench_half_rate_permille,500
er_channel,bench_half_rate_permille_from_ns,2322
er_channel,bench_half_rate_permille_to_ns,3322
er_channel,bench_head_latency_cycles,10
er_channel,bench_through_single_permille,166
er_channel,cell_area_um2,3534.94
er_channel,core_area_um2,5486.75
er_channel,die_area_um2,5832
er_channel,excepted_endpoints,788
er_channel,exceptions,22
er_channel,hold_slack_ns,0.020032
er_channel,max_delays_ns,3
er_channel,multicycles,-1
er_channel,period_ns,1
er_channel,power_mw,12.7284
er_channel,setup_slack_ns,0.003891
er_channel,synth_cells,19718
er_channel,timed_endpoints,29018
er_channel,wire_length_um,120934
