name,figure,value
mcf_frontend,bench_accept_to_free_observations,14193
mcf_frontend,bench_cycles,22283
mcf_frontend,bench_descriptors_per_cycle,1
mcf_frontend,bench_dispatches_per_cycle,1
mcf_frontend,bench_groups32_line_rate_backlog_growth,372
mcf_frontend,bench_groups32_line_rate_busiest_output_accepts_per_cycle,0.183
mcf_frontend,bench_groups32_line_rate_descriptors_per_cycle,0.9016
mcf_frontend,bench_groups32_line_rate_kept_up,0
mcf_frontend,bench_groups32_line_rate_longest_link_queue,21
mcf_frontend,bench_groups32_line_rate_offered_per_cycle,0.9758
mcf_frontend,bench_groups32_line_rate_releases_per_cycle,0.885
mcf_frontend,bench_longest_accept_to_dispatch_cycles,62
mcf_frontend,bench_longest_accept_to_free_cycles,5
mcf_frontend,bench_partial_dispatches_per_cycle,0.0054
mcf_frontend,bench_partial_dispatches_per_last_dispatch,0.0054
mcf_frontend,bench_partial_release_share,0.0054
mcf_frontend,bench_releases_per_cycle,0.9946
mcf_frontend,bench_shortest_reuse_gap_cycles,8
mcf_frontend,bench_wide_descriptors_per_cycle,0.2603
mcf_frontend,bench_wide_dispatches_per_cycle,0.9038
mcf_frontend,bench_wide_partial_dispatches_per_cycle,0.6436
mcf_frontend,bench_wide_partial_dispatches_per_last_dispatch,2.4728
mcf_frontend,bench_wide_partial_release_share,0.712
mcf_frontend,bench_wide_releases_per_cycle,0.2603
mcf_frontend,cell_area_um2,1331.77
mcf_frontend,core_area_um2,2538.32
mcf_frontend,die_area_um2,2652.74
mcf_frontend,excepted_endpoints,0
mcf_frontend,exceptions,2
mcf_frontend,hold_slack_ns,0.011731
mcf_frontend,period_ns,1.205
mcf_frontend,power_mw,5.77587
mcf_frontend,setup_slack_ns,0.058524
mcf_frontend,synth_cells,5504
mcf_frontend,timed_endpoints,7736
mcf_frontend,wire_length_um,82247.4
mcf_quadrant,bench_accept_to_free_observations,14193
mcf_quadrant,bench_cycles,22283
mcf_quadrant,bench_descriptors_per_cycle,1
mcf_quadrant,bench_dispatches_per_cycle,1
mcf_quadrant,bench_groups32_line_rate_backlog_growth,372
mcf_quadrant,bench_groups32_line_rate_busiest_output_accepts_per_cycle,0.183
mcf_quadrant,bench_groups32_line_rate_descriptors_per_cycle,0.9016
mcf_quadrant,bench_groups32_line_rate_kept_up,0
mcf_quadrant,bench_groups32_line_rate_longest_link_queue,21
mcf_quadrant,bench_groups32_line_rate_offered_per_cycle,0.9758
mcf_quadrant,bench_groups32_line_rate_releases_per_cycle,0.885
mcf_quadrant,bench_longest_accept_to_dispatch_cycles,62
mcf_quadrant,bench_longest_accept_to_free_cycles,5
mcf_quadrant,bench_partial_dispatches_per_cycle,0.0054
mcf_quadrant,bench_partial_dispatches_per_last_dispatch,0.0054
mcf_quadrant,bench_partial_release_share,0.0054
mcf_quadrant,bench_releases_per_cycle,0.9946
mcf_quadrant,bench_shortest_reuse_gap_cycles,8
mcf_quadrant,bench_wide_descriptors_per_cycle,0.2603
mcf_quadrant,bench_wide_dispatches_per_cycle,0.9038
mcf_quadrant,bench_wide_partial_dispatches_per_cycle,0.6436
mcf_quadrant,bench_wide_partial_dispatches_per_last_dispatch,2.4728
mcf_quadrant,bench_wide_partial_release_share,0.712
mcf_quadrant,bench_wide_releases_per_cycle,0.2603
mcf_quadrant,cell_area_um2,3693.73
mcf_quadrant,core_area_um2,13394.9
mcf_quadrant,die_area_um2,13724.4
mcf_quadrant,excepted_endpoints,0
mcf_quadrant,exceptions,2
mcf_quadrant,hold_slack_ns,0.010946
mcf_quadrant,period_ns,1.205
mcf_quadrant,power_mw,15.3612
mcf_quadrant,setup_slack_ns,0.048719
mcf_quadrant,synth_cells,24144
mcf_quadrant,timed_endpoints,16668
mcf_quadrant,wire_length_um,332281
mcf_slice-a,bench_accept_to_free_observations,14193
mcf_slice-a,bench_cycles,22283
mcf_slice-a,bench_descriptors_per_cycle,1
mcf_slice-a,bench_dispatches_per_cycle,1
mcf_slice-a,bench_groups32_line_rate_backlog_growth,372
mcf_slice-a,bench_groups32_line_rate_busiest_output_accepts_per_cycle,0.183
mcf_slice-a,bench_groups32_line_rate_descriptors_per_cycle,0.9016
mcf_slice-a,bench_groups32_line_rate_kept_up,0
mcf_slice-a,bench_groups32_line_rate_longest_link_queue,21
mcf_slice-a,bench_groups32_line_rate_offered_per_cycle,0.9758
mcf_slice-a,bench_groups32_line_rate_releases_per_cycle,0.885
mcf_slice-a,bench_longest_accept_to_dispatch_cycles,62
mcf_slice-a,bench_longest_accept_to_free_cycles,5
mcf_slice-a,bench_partial_dispatches_per_cycle,0.0054
mcf_slice-a,bench_partial_dispatches_per_last_dispatch,0.0054
mcf_slice-a,bench_partial_release_share,0.0054
mcf_slice-a,bench_releases_per_cycle,0.9946
mcf_slice-a,bench_shortest_reuse_gap_cycles,8
mcf_slice-a,bench_wide_descriptors_per_cycle,0.2603
mcf_slice-a,bench_wide_dispatches_per_cycle,0.9038
mcf_slice-a,bench_wide_partial_dispatches_per_cycle,0.6436
mcf_slice-a,bench_wide_partial_dispatches_per_last_dispatch,2.4728
mcf_slice-a,bench_wide_partial_release_share,0.712
mcf_slice-a,bench_wide_releases_per_cycle,0.2603
mcf_slice-a,cell_area_um2,2387.97
mcf_slice-a,core_area_um2,77727.7
mcf_slice-a,die_area_um2,78335.4
mcf_slice-a,excepted_endpoints,8
mcf_slice-a,exceptions,4
mcf_slice-a,hold_slack_ns,0.008101
mcf_slice-a,max_delays_ns,1.205
mcf_slice-a,period_ns,1.205
mcf_slice-a,power_mw,70.6798
mcf_slice-a,setup_slack_ns,0.045794
mcf_slice-a,synth_cells,11378
mcf_slice-a,timed_endpoints,16690
mcf_slice-a,wire_length_um,366167
mcf_slice-b,bench_accept_to_free_observations,14193
mcf_slice-b,bench_cycles,22283
mcf_slice-b,bench_descriptors_per_cycle,1
mcf_slice-b,bench_dispatches_per_cycle,1
mcf_slice-b,bench_groups32_line_rate_backlog_growth,372
mcf_slice-b,bench_groups32_line_rate_busiest_output_accepts_per_cycle,0.183
mcf_slice-b,bench_groups32_line_rate_descriptors_per_cycle,0.9016
mcf_slice-b,bench_groups32_line_rate_kept_up,0
mcf_slice-b,bench_groups32_line_rate_longest_link_queue,21
mcf_slice-b,bench_groups32_line_rate_offered_per_cycle,0.9758
mcf_slice-b,bench_groups32_line_rate_releases_per_cycle,0.885
mcf_slice-b,bench_longest_accept_to_dispatch_cycles,62
mcf_slice-b,bench_longest_accept_to_free_cycles,5
mcf_slice-b,bench_partial_dispatches_per_cycle,0.0054
mcf_slice-b,bench_partial_dispatches_per_last_dispatch,0.0054
mcf_slice-b,bench_partial_release_share,0.0054
mcf_slice-b,bench_releases_per_cycle,0.9946
mcf_slice-b,bench_shortest_reuse_gap_cycles,8
mcf_slice-b,bench_wide_descriptors_per_cycle,0.2603
mcf_slice-b,bench_wide_dispatches_per_cycle,0.9038
mcf_slice-b,bench_wide_partial_dispatches_per_cycle,0.6436
mcf_slice-b,bench_wide_partial_dispatches_per_last_dispatch,2.4728
mcf_slice-b,bench_wide_partial_release_share,0.712
mcf_slice-b,bench_wide_releases_per_cycle,0.2603
mcf_slice-b,cell_area_um2,2392.84
mcf_slice-b,core_area_um2,73824.4
mcf_slice-b,die_area_um2,74418.7
mcf_slice-b,excepted_endpoints,8
mcf_slice-b,exceptions,4
mcf_slice-b,hold_slack_ns,0.00626
mcf_slice-b,max_delays_ns,1.205
mcf_slice-b,period_ns,1.205
mcf_slice-b,power_mw,70.6982
mcf_slice-b,setup_slack_ns,0.046267
mcf_slice-b,synth_cells,11378
mcf_slice-b,timed_endpoints,16690
mcf_slice-b,wire_length_um,362642
mcf_slice_eco-a,bench_accept_to_free_observations,14193
mcf_slice_eco-a,bench_cycles,22283
mcf_slice_eco-a,bench_descriptors_per_cycle,1
mcf_slice_eco-a,bench_dispatches_per_cycle,1
mcf_slice_eco-a,bench_groups32_line_rate_backlog_growth,372
mcf_slice_eco-a,bench_groups32_line_rate_busiest_output_accepts_per_cycle,0.183
mcf_slice_eco-a,bench_groups32_line_rate_descriptors_per_cycle,0.9016
mcf_slice_eco-a,bench_groups32_line_rate_kept_up,0
mcf_slice_eco-a,bench_groups32_line_rate_longest_link_queue,21
mcf_slice_eco-a,bench_groups32_line_rate_offered_per_cycle,0.9758
mcf_slice_eco-a,bench_groups32_line_rate_releases_per_cycle,0.885
mcf_slice_eco-a,bench_longest_accept_to_dispatch_cycles,62
mcf_slice_eco-a,bench_longest_accept_to_free_cycles,5
mcf_slice_eco-a,bench_partial_dispatches_per_cycle,0.0054
mcf_slice_eco-a,bench_partial_dispatches_per_last_dispatch,0.0054
mcf_slice_eco-a,bench_partial_release_share,0.0054
mcf_slice_eco-a,bench_releases_per_cycle,0.9946
mcf_slice_eco-a,bench_shortest_reuse_gap_cycles,8
mcf_slice_eco-a,bench_wide_descriptors_per_cycle,0.2603
mcf_slice_eco-a,bench_wide_dispatches_per_cycle,0.9038
mcf_slice_eco-a,bench_wide_partial_dispatches_per_cycle,0.6436
mcf_slice_eco-a,bench_wide_partial_dispatches_per_last_dispatch,2.4728
mcf_slice_eco-a,bench_wide_partial_release_share,0.712
mcf_slice_eco-a,bench_wide_releases_per_cycle,0.2603
mcf_slice_eco-a,cell_area_um2,2419.19
mcf_slice_eco-a,core_area_um2,77727.7
mcf_slice_eco-a,die_area_um2,78335.4
mcf_slice_eco-a,excepted_endpoints,8
mcf_slice_eco-a,exceptions,4
mcf_slice_eco-a,hold_slack_ns,0.008132
mcf_slice_eco-a,max_delays_ns,1.205
mcf_slice_eco-a,period_ns,1.205
mcf_slice_eco-a,power_mw,70.6887
mcf_slice_eco-a,setup_slack_ns,0.044654
mcf_slice_eco-a,synth_cells,11476
mcf_slice_eco-a,timed_endpoints,16922
mcf_slice_eco-a,wire_length_um,367676
mcf_slice_eco-b,bench_accept_to_free_observations,14193
mcf_slice_eco-b,bench_cycles,22283
mcf_slice_eco-b,bench_descriptors_per_cycle,1
mcf_slice_eco-b,bench_dispatches_per_cycle,1
mcf_slice_eco-b,bench_groups32_line_rate_backlog_growth,372
mcf_slice_eco-b,bench_groups32_line_rate_busiest_output_accepts_per_cycle,0.183
mcf_slice_eco-b,bench_groups32_line_rate_descriptors_per_cycle,0.9016
mcf_slice_eco-b,bench_groups32_line_rate_kept_up,0
mcf_slice_eco-b,bench_groups32_line_rate_longest_link_queue,21
mcf_slice_eco-b,bench_groups32_line_rate_offered_per_cycle,0.9758
mcf_slice_eco-b,bench_groups32_line_rate_releases_per_cycle,0.885
mcf_slice_eco-b,bench_longest_accept_to_dispatch_cycles,62
mcf_slice_eco-b,bench_longest_accept_to_free_cycles,5
mcf_slice_eco-b,bench_partial_dispatches_per_cycle,0.0054
mcf_slice_eco-b,bench_partial_dispatches_per_last_dispatch,0.0054
mcf_slice_eco-b,bench_partial_release_share,0.0054
mcf_slice_eco-b,bench_releases_per_cycle,0.9946
mcf_slice_eco-b,bench_shortest_reuse_gap_cycles,8
mcf_slice_eco-b,bench_wide_descriptors_per_cycle,0.2603
mcf_slice_eco-b,bench_wide_dispatches_per_cycle,0.9038
mcf_slice_eco-b,bench_wide_partial_dispatches_per_cycle,0.6436
mcf_slice_eco-b,bench_wide_partial_dispatches_per_last_dispatch,2.4728
mcf_slice_eco-b,bench_wide_partial_release_share,0.712
mcf_slice_eco-b,bench_wide_releases_per_cycle,0.2603
mcf_slice_eco-b,cell_area_um2,2424.09
mcf_slice_eco-b,core_area_um2,73824.4
mcf_slice_eco-b,die_area_um2,74418.7
mcf_slice_eco-b,excepted_endpoints,8
mcf_slice_eco-b,exceptions,4
mcf_slice_eco-b,hold_slack_ns,0.00645
mcf_slice_eco-b,max_delays_ns,1.205
mcf_slice_eco-b,period_ns,1.205
mcf_slice_eco-b,power_mw,70.707
mcf_slice_eco-b,setup_slack_ns,0.046227
mcf_slice_eco-b,synth_cells,11476
mcf_slice_eco-b,timed_endpoints,16922
mcf_slice_eco-b,wire_length_um,364172
